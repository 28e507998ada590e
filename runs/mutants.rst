Mutant runs
===========

``signoff run signoff/banian_msd.toml --only mutants`` on the two-branch RTL. The first run (commit
``8c171b8``) caught 26 of 30 mutants over all modules and 19 of 20 in control logic. A bench check on
STATUS writes that must clear nothing was then added for the surviving mutant in ``msd_csr`` (a clear of
RXV_FIRST sent on every write). The run of ``make ci`` on a clean clone of commit ``412df23``, whose
pipelined RTL gives a different draw, caught 26 of 30 and 18 of 20, against bars of 26 and 14.

The Icarus-readable rewrite of commit ``647ef11`` moved the draw again. On that RTL (run at ``93a89f3``)
the check caught 27 of 30 and 18 of 20, with two mutants proved equivalent and one (the tone store's
result buffer loading without a push) set aside by rule as touching only unused reads. In the clean-clone
CI run of ``04b6bfb``, with synthesis sharing the machine, that mutant was not set aside in time and
stayed a survivor, so the configuration now gives the analysis twice the default time (``patience = 2``).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 870 s
   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The operand bypass of commit ``7bec6f9`` kept the draw's survivors. In the clean-clone CI run of
``e45ed69`` (run 12), with a detailed route sharing the machine, the check caught 26 of 30 with one
more proved equivalent, and 18 of 20, against bars of 26 and 14. The tone store mutant was again not set
aside in time and counts as a survivor, so the overall figure sits at its bar.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 567 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors left are listed here with the reason that no test at the ports reaches them. Those of the
first draws were each traced over all eleven bench runs with a probe in a scratch build, not in the
repository. The two stall mutants of the ``647ef11`` draw (in ``msd_qr_rsqrt`` and ``msd_qr_engine``)
were not traced and rest on the same reasoning as the one in ``msd_qr_project``.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``msd_tone_store``: the result buffer loads an entry without a push
     - The buffer never holds two results: the QR engine gives one every 16 cycles and the buffer writes
       each out within 9 cycles. The probe saw no cycle with the buffer full.
   * - ``msd_qr_project``: a bit of the held value in ``if (run)`` stuck at 1; ``msd_qr_rsqrt``: ``run && take``
       stuck at 1; ``msd_qr_engine``: the stall condition of ``run`` stuck at 1
     - The value is held only while the QR engine is stalled, and it stalls only when the tone store
       refuses a result, which the buffer above never does.
   * - ``msd_clock_gate``: the clock of LLR FIFO entry 2 inverted
     - The entry's data and enable come from rising-edge flops and hold for the whole cycle, and it is
       never read in the cycle it is written, so a zero-delay simulation stores the same value.
   * - ``msd_packet_ctrl``: the tone counter resets to 64
     - After a core reset no channel is held, and every channel start and release sets the counter to 0
       before a beat can be issued. The core reset run checks that the first packet after a reset
       detects tones 0, 1, 2 and so on bit-exactly.

They are kept as known weaknesses of the bench rather than tested by changing the design.
