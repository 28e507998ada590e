Run 20: the new netlist through the designed tree and the hold stage
=====================================================================

``make hold THREADS=8`` and then ``make route THREADS=10`` in the main checkout, from synthesis, with
the scripts of ``951a2eb`` to ``a7436da``: the register comparison's synthesis (arrays mapped to flops
first, bit 0 of the sliced real levels no longer registered), four clock gates a chest column, the
fanout limit of 32, the 50 ps placement margin, the clock gates' test enables on the scan enable
tree, the designed tree, and the hold stage one corner a session with the HB delay cells free.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 16 (``6b853ea``)
     - run 20
   * - synthesis
     - 149,836 cells, 875 s
     - 149,779 cells (45,641 um2), 1,055 s
   * - placement, SS, ideal clocks
     - -3.5 ps (TNS -25.4 ps), 46,556 um2
     - -14.8 ps (TNS -49.5 ps), 46,613 um2; 1,816 s
   * - clock tree stage, SS
     - -90.3 ps (TNS -21.4 ns)
     - -79.3 ps (TNS -17.4 ns); 748 s
   * - hold buffers
     - 15,211 (two-corner session, stopped at -204 ps by RSZ-0064)
     - 7,797, functional at FF: -66.3 to +8.7 ps
   * - setup at SS after hold repair
     - -90.3 ps (no later repair)
     - -309.3 ps after the FF session, -71.6 ps (TNS -7.1 ns) after repair at SS
   * - area after the tree and hold
     - 49,801 um2, 46.0% of the core
     - 49,619 um2, 46% of the core

Placement repair stopped at its bound of 500 iterations with -13.5 ps in its own reading, against the
50 ps margin it was given: the margin spread the repair over all 1,425 endpoints within it, and the
worst one moved little after iteration 300. That is a stop, not a closure.

Tree
----

.. code-block:: text

   Balancing: 710 delay buffers; registers' mean 460.9 ps
   SRAM channel 0: fed from clknet_3_3_0_clk_regs, pins at 471.1 ps against the registers' mean of 461.8 ps
   SRAM channel 1: fed from delaynet_22_clk, pins at 483.0 ps against the registers' mean of 461.8 ps
   SRAM channel 2: fed from clknet_3_4_0_clk_regs, pins at 469.4 ps against the registers' mean of 461.8 ps
   SRAM channel 3: fed from clknet_leaf_8_clk, pins at 456.9 ps against the registers' mean of 461.8 ps

``scripts/clock_report.tcl`` on the hold stage's database, estimated wires, with the functional
constraints:

.. code-block:: text

   clk      SS    all registers    17771 pins,  531.0 to  616.8 ps, mean  553.5, skew  85.8
   clk      SS    port registers    892 pins,  534.3 to  582.4 ps, mean  549.6, skew  48.1
   clk      SS    SRAM clock pins     8 pins,  548.4 to  571.0 ps, mean  560.3, skew  22.7
   clk      FF    all registers    17771 pins,  311.3 to  382.5 ps, mean  332.3, skew  71.2
   clk      FF    port registers    892 pins,  314.2 to  353.9 ps, mean  326.0, skew  39.7
   clk      FF    SRAM clock pins     8 pins,  347.7 to  356.0 ps, mean  353.2, skew   8.3

.. list-table:: Clock figures at SS, before and after
   :header-rows: 1

   * - figure
     - run 17 (routed, extracted)
     - run 20 (hold stage, estimated)
   * - register spread
     - 122.4 ps
     - 85.8 ps
   * - port registers from the mean
     - -54.9 to +34.9 ps
     - -19.2 to +28.9 ps
   * - SRAM pins from the mean
     - +124.6 to +175.0 ps
     - -5.1 to +17.5 ps (FF: +15.4 to +23.7 ps)

The macros' channel 1 came 21 ps after the mean at SS in the stage's own reading (without the
port's driving cell), one over the 20 ps aimed at, and the SRAM pins came up to 23.7 ps after the mean
at FF. The routed figures are still to be read.

The balancing measured the arrivals without the functional constraints, with an ideal edge at the
``clk`` port. Run 21 measured them with the constraints and gave the same spread (see its record), so
that was not what set the worst paths' skew.

Hold
----

.. code-block:: text

   before, func at FF: setup 153.4 ps (TNS 0.0 ps), hold -66.3 ps (TNS -55056.5 ps), 170883 cells
   [INFO RSZ-0046] Found 8722 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7801 hold buffers.
   after, func at FF: setup 153.4 ps (TNS 0.0 ps), hold 8.7 ps (TNS 0.0 ps), 178684 cells
   before, shift at FF: setup 541.5 ps (TNS 0.0 ps), hold 10.1 ps (TNS 0.0 ps), 178684 cells
   before, shift at SS: setup 186.3 ps (TNS 0.0 ps), hold 25.9 ps (TNS 0.0 ps), 178684 cells
   before, func at SS: setup -309.3 ps (TNS -19481.1 ps), hold 9.4 ps (TNS 0.0 ps), 178684 cells
   [INFO RSZ-0051] Resized 2386 instances: 62 up, 0 up match, 0 down, 2324 VT
   after, func at SS: setup -71.6 ps (TNS -7085.3 ps), hold -14.2 ps (TNS -24.0 ps), 178737 cells

With the delay cells each repair took one cell (7,801 repairs, 7,801 cells). By what each hold cell
drives, followed through other hold cells: 5,502 scan links, 2,291 functional inputs, 4 port paths and
no SRAM input. The SRAM inputs need none now that the macros are clocked at the mean. The scan links
are the bulk: a link joins neighbours in a strip that hang on different leaves, and ordering the links
after the tree is the next cut.

The FF session cannot see setup at SS, and its delay cells cost 230 ps there on some paths; the SS
session won most of it back with threshold-voltage swaps, and left hold at SS 14.2 ps short on a few
endpoints, for the ECO.

Worst paths
-----------

The worst 100 setup endpoints of ``clk`` at SS after the hold stage, split by
``scripts/path_split.py`` (cells include each flop's clock-to-output, skew is launch minus capture):

.. code-block:: text

      slack   cells   wires    skew  class  endpoint
   -71.6100 913.3900 28.5400 83.1300  logic  u_detector.gen_branch[1].u_branch.u_distance.q[6]$_SDFF_PP1_
   -47.7000 945.4100 36.7200 61.5500  logic  u_detector.gen_branch[1].u_branch.wide_sum[1][31]$_DFF_P_
   -40.6200 919.1300 34.5900 73.6100  logic  u_qr.g_lane[1].u_project.dot_re_re_low[18]$_DFFE_PP_
   -37.2800 922.9300 11.4900 61.1700  logic  u_detector.gen_branch[0].u_branch.u_scaled.q[29]$_DFF_P_
   paths: logic 93

Every one of them is long in logic: the cells alone take 880 to 950 ps of the 1,000 ps period, and the
wires under 60 ps. Each also loses 55 to 90 ps between launch and capture clock. For the worst, the
launch flop's clock arrives at 590.2 ps (late, derated by 1.05) and the capture flop's at 507.2 ps
(early, derated by 0.95), and the pessimism removed for their common path is 17.4 ps. Taken midway,
the two arrivals lie 9 ps after and 19 ps before the registers' mean, 28 ps apart; the other 55 ps are
the 5% derates on the 550 ps of clock path that the two do not share. The ungated registers and the
clock gates hang on separate trees from the root, so a path from an ungated register into a gated group
shares almost none of its clock path. The branch's distance and energy registers, the scaled LLR parts
and the QR projection lanes lead. No clock gate enable is among the 100, although the rxv slot gates'
enables led the clock tree stage's repair at -194.3 ps before it resized them.

Register comparison
-------------------

``signoff run signoff/banian_msd.toml -D layout=synth --only rtl -j 4`` on run 20's own synthesis
(``synth.odb``): ``PASS rtl 7 of 7 items passed, 1960 s``. 18,111 of 18,168 registers are proved and
57 (in ``u_detector.u_rotate.half_sum``) rest on 64 x 20,000 random cycles without a difference;
424 of 424 SRAM inputs, 338 of 338 outputs and 18,069 clock and reset pins match. In run 17, 5,228
registers and 91 SRAM inputs differed. A separate synthesis of the same RTL, cell for cell the same
(149,779 cells and 45,641.3 um2), had passed three times at 37 to 41 minutes and about 7 GB. The check
notes 90 RTL registers without a partner, which synthesis drops because nothing reads them (bit 0 of
``w2_re`` and ``w2_im``, which the slicer never reads, and product bits in the QR engine); they are
left in the RTL. With a slicer changed to give an even level, the bench stops on the new assertion.
The routed layout has not been through the check.
