Run 19: clock tree trials on run 16's placement
=============================================

The clock tree stage was rebuilt on run 16's scanned placement (``scan.odb``), at SS, by hand in
trial scripts on 4 threads each, and measured with estimated wires. This run chose the tree of
``flow/scripts/cts.tcl``; the figures below are estimates from placement, not routed.

What run 17 showed
------------------

In the whole sign-off run 17 the registers' clock arrived between 420.5 and 542.9 ps at SS (mean
476.0), the port registers between 421.1 and 510.9 ps (86 of 890 beyond 50 ps of the mean), and the
macros' pins at 624.0 ps. By unit, the routed arrivals were:

.. code-block:: text

   u_llr_out                  1787 mean 430.4 min 420.5 max 478.5
   u_detector.u_select         548 mean 447.2 min 429.9 max 480.3
   u_chest_in                  422 mean 468.2 min 452.7 max 502.3
   u_qr                       8125 mean 486.4 min 464.4 max 507.4
   u_detector.u_normalize      232 mean 504.1 min 465.8 max 528.9
   u_tone_store               2497 mean 474.4 min 453.9 max 542.9

The LLR buffer's registers sit under six clock gates and came 46 ps early; the tone store's latest
registers shared the leaf from which the macros' clock buffers hung, with the long wire up the
channel.

A first measuring script read the trial trees at about 250 ps. It estimated parasitics before the
clock was propagated, and an ideal clock's nets get no wire parasitics, so the wires counted for
nothing. With the clock propagated first, run 16's own tree read 450 ps (routed: 476 ps), in the same
order of units as routed, and every figure below is measured that way.

Builder settings
----------------

.. list-table:: Registers' arrival at SS, estimated, without the macros' branches
   :header-rows: 1

   * - clustering
     - mean
     - earliest
     - latest
   * - the builder's own choice (30 within 50 um for the ungated registers)
     - 485.2 ps
     - 421.6 ps
     - 575.0 ps
   * - 16 sinks within 30 um
     - 471.7 ps
     - 402.7 ps
     - 575.4 ps
   * - 10 within 20 um, gates in pairs within 60 um
     - 499.6 ps
     - 454.6 ps
     - 594.0 ps

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changes nothing. The builder's own
clustering was kept. Its spread is set by a tail at both ends: 75 leaf nets under clock gates
(``u_candidates.u_held``, ``u_w2``, ``u_select.u_out``) at 420 to 450 ps, and 22 ungated leaves at
520 to 575 ps, against a bulk of 450 to 510 ps.

Balancing
---------

A first balancing step delayed early leaves and fed late ones from the net above their parent
buffer. 215 late leaves were moved, and the nets above them, with the added load, came 40 ps later
for all their other leaves (``clknet_leaf_214_clk_regs`` went from 529 to 576 ps). Only the delays
were kept: a leaf more than 20 ps early gets one BUFx2 for each 18 ps that it lacks, in two rounds.

.. code-block:: text

   Balancing: 710 delay buffers; registers' mean 490.8 ps
   SRAM channel 0: fed from clknet_3_3_0_clk_regs, pins at 499.4 ps against the registers' mean of 491.4 ps
   SRAM channel 1: fed from delaynet_6_clk, pins at 484.0 ps against the registers' mean of 491.4 ps
   SRAM channel 2: fed from delaynet_11_clk, pins at 482.0 ps against the registers' mean of 491.4 ps
   SRAM channel 3: fed from clknet_leaf_4_clk, pins at 480.4 ps against the registers' mean of 491.4 ps

``scripts/clock_report.tcl`` on the trial tree, with the functional constraints (their driving cell
and derates add about 150 ps to every arrival):

.. code-block:: text

   clk      SS    all registers    17771 pins,  614.9 to  726.5 ps, mean  641.5, skew 111.6
   clk      SS    port registers    889 pins,  621.0 to  680.1 ps, mean  633.8, skew  59.1
   clk      SS    SRAM clock pins     8 pins,  626.8 to  650.8 ps, mean  634.3, skew  24.0

The port registers came within 21 ps before and 39 ps after the mean, and the macros within 15 ps.
The first version of the macro branches tapped nets under clock gates (``ctx_gclk``), which stop
with their gate; taps are now taken only from nets that reach the ``clk`` port through buffers.

Hold and shift
--------------

``flow/scripts/hold.tcl`` in shift mode at FF, on run 16's clock tree database (which already had
that stage's 15,211 hold buffers):

.. code-block:: text

   [INFO FLW-0303] Shift mode: 10533 endpoints behind clock gates are untimed here
   [INFO FLW-0302] before, shift at FF: setup 522.1 ps (TNS 0.0 ps), hold -38.0 ps (TNS -1072.0 ps), 183724 cells
   [INFO RSZ-0046] Found 85 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 211 hold buffers.
   [INFO FLW-0302] after, shift at FF: setup 522.1 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps), 183935 cells

The 85 misses are the ``scan_in`` paths that sign-off found at -39.7 ps in run 17. OpenSTA passes
no rising edge through a clock gate whose SE is 1, so the registers behind the gates are untimed in
this session; their scan links are repaired in the functional session, where ``scan_en`` is free.

ECO sessions
------------

``flow/scripts/eco.tcl`` one corner a session, on a copy of run 16's routed database and its SPEF,
with the setup repair cut to 30 iterations for the trial:

.. code-block:: text

   [INFO FLW-0401] start, setup at SS: setup -89.9 ps (TNS -32154.6 ps), hold -35.5 ps (TNS -265.8 ps), 183724 cells
   [INFO RSZ-0038] Inserted 1549 buffers in 995 nets.
   [INFO FLW-0401] repaired, setup at SS: setup -60.6 ps (TNS -5251.5 ps), hold -35.5 ps (TNS -266.8 ps), 185489 cells
   spef_filter: 1189 of 2957 listed nets were in the SPEF and are left out
   [INFO FLW-0401] start, hold at FF: setup 178.3 ps (TNS 0.0 ps), hold -39.7 ps (TNS -4338.8 ps), 185489 cells

Each session reads what sign-off read in run 17 at its corner (setup -89.9 ps and hold -35.5 ps at
SS, hold -39.7 ps at FF), where run 18's three-corner session read -194.0 ps at FF. The 1,549 buffers
of repair_design come from the new fanout limit of 32, which run 16's placement was not built to; a
layout placed with the limit has few such nets.

Hold at FF with a margin of 15 ps and buffers only reported 845 inserted hold buffers, and the
database gained 5,553 cells, all named ``hold*``: RSZ-0032 counts repairs, and each repair was a
string of about six BUFx2. That accounts for run 18's 6,360 cells against the 1,435 that its repairs
reported. With the HB delay cells free and a margin of 5 ps on the extracted wires, the same session
added 1,006 ``hold*`` cells (RSZ-0032 reported 35) and ended at +5.0 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 1240 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   [INFO FLW-0401] repaired, hold at FF: setup 155.1 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 186495 cells

The TT and last SS sessions, legalisation and routing of the ECO were not run on this copy.

Not checked here
----------------

Routed figures: the trials stopped at the tree. The tree of the new RTL is judged in the next full
run.
