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

Survivors at ``6434494``
------------------------

The frozen RTL keeps the draw of the runs above. We ran ``signoff run signoff/banian_msd.toml --only
bench,mutants,coverage -j 4`` on commit ``6434494`` on the development machine, which other jobs were
sharing (load average about 20 on its 15 cores). The overall figure sits exactly at its bar again: 26 of
30 caught, where 85% of 30 needs 26.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 871 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - bar
   * - lines
     - 99.784% (1,388 of 1,391)
     - 90%
   * - branches
     - 99.811% (528 of 529)
     - 90%
   * - mutants, all
     - 26 of 30 (86.667%), 1 more proved equivalent
     - 26 (85%)
   * - mutants, control
     - 18 of 20 (90%)
     - 14 (70%)

A second run of the same command after this record was written, with the bench and RTL unchanged and
a load average of about 9 to 11, gave the same figures and survivors in 183 s (bench), 256 s (coverage)
and 757 s (mutants).

The six survivors are the ones of the earlier draws. Each needs a state that no sequence at the ports
can produce, so none of them got a test, and the bench cannot add margin to the overall figure. The
tone store mutant is set aside by the check itself when its analysis ends in time, which gives 27 of 30.

We traced the condition that each survivor needs over all eleven bench runs with a probe in a scratch
build, not in the repository. After reset no run ever had two results in the tone store buffer, a QR
engine stall, an LLR FIFO entry written and read in one cycle, or an issue, tone read or context match
between a core reset and the next channel start. The probe saw ``run`` low only in the first cycle of
each run, before the reset synchronizer had asserted ``rst``.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the ports reaches it
   * - 5, ``msd_tone_store``: ``push`` stuck at 1 in ``entry_load``, so the entry under the write pointer
       loads every cycle
     - The extra loads reach the head entry only when both pointers meet with the buffer full, and it
       never holds two results. The QR engine offers a result at most once every 16 cycles (once a slot
       advance), and the buffer writes each one out within 9 cycles. A channel change empties
       the buffer.
   * - 9, ``msd_qr_project``: bit 11 of ``new_re`` stuck at 1 in the ``if (run)`` hold; 24,
       ``msd_qr_rsqrt``: ``run && take`` stuck at 1 for ``mantissa_5``; 99, ``msd_qr_engine``: the next
       value of ``run`` stuck at 1
     - Each differs only while the QR engine is stalled. It stalls only when slot 7 still holds an
       untaken tone at phase 15, but the tone store takes every result at phase 11 because its buffer is
       never full (mutant 5). Outside a stall only the value that ``mantissa_5`` holds in the cycle
       after a take reaches ``rdiag``, and both versions hold the same value then.
   * - 19, ``msd_clock_gate``: the clock of LLR FIFO entry 2 inverted, so the entry loads on the falling
       edge
     - The entry then stores the same push data half a cycle early, and only the head register reads it,
       on a rising edge. The two differ only if entry 2 is read on the edge that writes it, which needs a
       full bank, an empty head and a push together. That takes seven credits (five bank entries, the
       push, and the beat that has just left, whose credit comes back one edge later), and the FIFO has
       six. The open gate of shift mode would show it, and
       ``scan_en`` is 0 in functional mode.
   * - 100, ``msd_packet_ctrl``: the tone counter resets to 64 instead of 0
     - After a core reset no channel is held and the scoreboard reads 0 tones written, so no beat is
       issued and no tone is read. A channel becomes held only through a channel start, which sets the
       counter to 0 in the same edge. No register shows the counter.

They are kept as known weaknesses of the bench rather than tested by changing the design.
