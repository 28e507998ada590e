Run 28: the whole flow from an empty build folder, with hold repaired at SS and FF together
===========================================================================================

``make route THREADS=10`` and then ``make eco THREADS=10`` in the main checkout, from an empty build
folder on a new machine of the same kind: synthesis to the clock tree with the scripts of
``71fefa7`` (unchanged since), the hold stage of ``a58285a`` and the ECO of ``487795d``.

Stages to the hold stage
------------------------

.. code-block:: text

   synth: 440.03 s, 2049184 kB
   floorplan: 11.68 s, 896012 kB
   pdn: 180.11 s, 3221084 kB
   place: 706.30 s, 3009500 kB
   scan: 61.31 s, 1879540 kB
   cts: 391.01 s, 2434400 kB
   hold_func: 187.69 s, 3202544 kB
   hold_csr_ff: 69.00 s, 2260096 kB
   hold_csr_ss: 65.88 s, 2236760 kB
   hold_shift_ff: 49.71 s, 2191256 kB
   hold_shift_ss: 49.83 s, 2170812 kB
   hold_final: 168.38 s, 3219468 kB

Synthesis to the end of the hold stage took 2,380 s (40 min) on 10 threads, against about 80 minutes
on the earlier machines. Placement and the tree read as in runs 20 and 26, to the 0.1 ps: placed
-14.8 ps at SS (TNS -49.5 ps, ideal clocks), -29.5 ps after the tree (TNS -4,464.2 ps), the same
balancing (806 delay buffers, registers' mean 556.1 ps) and the same SRAM channel taps.

Hold stage
----------

.. code-block:: text

   before, func (func, no_csr) at SS: setup -29.5 ps (TNS -4760.4 ps), hold -83.4 ps (TNS -25220.1 ps), 170852 cells
   before, func (func, no_csr) at FF: setup 169.7 ps (TNS 0.0 ps), hold -61.0 ps (TNS -50134.5 ps), 170852 cells
   [INFO RSZ-0046] Found 7812 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6751 hold buffers.
   after, func (func, no_csr) at SS: setup -29.5 ps (TNS -4664.8 ps), hold 6.6 ps (TNS 0.0 ps), 177603 cells
   after, func (func, no_csr) at FF: setup 169.7 ps (TNS 0.0 ps), hold 8.6 ps (TNS 0.0 ps), 177603 cells
   before, csr_ff (func, csr) at FF: setup 177.8 ps (TNS 0.0 ps), hold -27.5 ps (TNS -356.7 ps), 177603 cells
   [INFO RSZ-0032] Inserted 65 hold buffers.
   after, csr_ff (func, csr) at FF: setup 177.8 ps (TNS 0.0 ps), hold 10.2 ps (TNS 0.0 ps), 177668 cells
   after, csr_ss (func, csr) at SS: setup -29.5 ps (TNS -4527.6 ps), hold 29.9 ps (TNS 0.0 ps), 177668 cells
   after, shift_ff (shift, all) at FF: setup 541.6 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps), 177668 cells
   after, shift_ss (shift, all) at SS: setup 189.8 ps (TNS 0.0 ps), hold 23.3 ps (TNS 0.0 ps), 177668 cells
   [INFO RSZ-0051] Resized 1528 instances: 63 up, 0 up match, 0 down, 1465 VT
   setup repaired, final (func, no_csr) at SS: setup -19.4 ps (TNS -1128.8 ps), hold -5.0 ps (TNS -5.0 ps), 177671 cells
   setup repaired, final (func, no_csr) at FF: setup 175.0 ps (TNS 0.0 ps), hold 5.2 ps (TNS 0.0 ps), 177671 cells
   [INFO RSZ-0032] Inserted 51 hold buffers.
   after, final (func, no_csr) at SS: setup -19.5 ps (TNS -1128.5 ps), hold 10.2 ps (TNS 0.0 ps), 177722 cells
   after, final (func, no_csr) at FF: setup 175.0 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps), 177722 cells
   Design area 49502 um^2 46% utilization.

With SS loaded beside FF, the functional hold repair left setup at SS where the tree had left it
(-29.5 ps; TNS -4.76 to -4.66 ns), and put in 6,751 hold cells, against 6,831 at FF alone in run 26. The
last step's setup repair cost hold at SS on one endpoint (-5.0 ps, as in run 26), and the hold repair
after it restored it with SS and FF loaded: the stage ends with hold met at both corners, which the
order of run 26 did not read at FF after its setup repair. In all 6,867 hold cells; the stage took
590 s on 10 threads.

Worst 100 setup paths at SS after the hold stage, estimated wires, split by ``scripts/path_split.py``
(cells include each flop's clock to output; skew is launch minus capture, derates included):

.. code-block:: text

      slack    cells   wires    skew  class  endpoint
   -19.5400 870.4000 37.4400 86.9800  logic  u_detector.gen_branch[1].u_branch.u_distance.q[6]$_SDFF_PP1_
   -18.9800 925.4700 19.9900 55.9100  logic  u_detector.u_rotate.y_component[4]$_SDFF_PN1_
   -18.7700 924.5800 20.5000 55.9200  logic  u_detector.u_rotate.y_component[2]$_SDFF_PN1_
   -17.0800 917.5600 36.6300 62.3800  logic  u_detector.gen_branch[1].u_branch.wide_sum[1][31]$_DFF_P_
   ...
   paths: logic 85

Of the worst 100 paths, 85 run from register to register (the script leaves paths from ports out),
and all 85 are long in logic (cells above 70% of the period): 822 to 944 ps of cells, 4 to 99 ps of
wire and 56 to 96 ps lost to the clock. How much of the clock share is the derates on the branches
below the common point, and how much is balancing, was not split.

``scripts/clock_report.tcl`` on the hold database (estimated wires):

.. code-block:: text

   clk      SS    all registers    17771 pins,  518.0 to  621.3 ps, mean  559.1, skew 103.4
   clk      SS    port registers    892 pins,  518.0 to  582.4 ps, mean  549.2, skew  64.4
   clk      SS    SRAM clock pins     8 pins,  564.9 to  594.8 ps, mean  575.7, skew  29.9
   clk      FF    all registers    17771 pins,  316.0 to  385.7 ps, mean  337.6, skew  69.7
   clk      FF    port registers    892 pins,  317.2 to  357.9 ps, mean  332.5, skew  40.7
   clk      FF    SRAM clock pins     8 pins,  357.1 to  369.3 ps, mean  363.2, skew  12.2

The port registers lie 41.1 ps before to 23.3 ps after the registers' mean at SS (limit 50 ps), and the
SRAM pins up to 35.7 ps after it, as in run 26.

Routing
-------

.. code-block:: text

   Total         13385436       1511937           11.30%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 43667.   (iteration 0, 17 min 53 s)
   [INFO DRT-0199]   Number of violations = 5522.    (iteration 1, 21 min 36 s)
   [INFO DRT-0199]   Number of violations = 3790.    (iteration 2, 13 min 59 s)
   [INFO DRT-0199]   Number of violations = 101.     (iteration 3, 6 min 36 s)
   [INFO DRT-0199]   Number of violations = 2.       (iteration 4, 53 s)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:06:00, elapsed time = 01:01:05, memory = 32357.17 (MB), peak = 37286.74 (MB)
   Total wire length = 880709 um.   (M2 239,291  M3 356,816  M4 231,810  M5 33,870  M6 18,348  M7 570)
   Total number of vias = 1649465.
   [INFO ANT-0002] Found 0 net violations.
   Design area 49502 um^2 46% utilization.
   route: 4084.57 s, 38181620 kB

The stage took 68 minutes on 10 threads (run 27: 2 h 43 min on the earlier machine, with the same
violation counts to within 1%) and 38.2 GB at its peak. The router ended with 0 violations and no
antenna violation, at 46% of the core. The picture is ``figures/route-run28.png``.

Routed readings
---------------

One corner a session on the routing stage's database with its extraction (``final.spef``), the
functional constraints as the flow reads them:

.. code-block:: text

   SS: setup -59.1 ps (TNS -3221.3 ps), hold -21.8 ps (TNS -371.6 ps)
   FF: setup 211.8 ps (TNS 0.0 ps), hold -30.2 ps (TNS -932.6 ps)

The worst setup paths routed are the QR engine's, into ``u_qr.normalize_re[0][*]``, where the hold
stage's estimate had the worst ones in the branches and the rotation. The worst, from
``u_qr.order[1][1]`` to ``u_qr.normalize_re[0][8]``, read +1.3 ps estimated and -59.1 ps routed:
cells 842.9 to 858.9 ps, wires 47.6 to 70.7 ps, and the clock 87.2 to 103.6 ps, the capture leaf
coming 69 ps earlier routed against 53 ps for the launch leaf. All 99 register-to-register paths of
the worst 100 are long in logic. The hold misses at FF are on the chest port's window
(``chest_tdata`` into ``u_chest_in.h_matrix``). On a sample of 1,556 signal nets (every hundredth
with a plain name), the placement estimate's wire capacitance totals 1,382 fF against 1,354 fF
extracted (median ratio 1.00, 90th percentile 1.21): the estimate is not biased on the whole, and the
path figures moved with single wires and with the clock tree's own routes.

ECO sessions
------------

.. code-block:: text

   extract: 65.39 s
   start, setup (func, all) at SS: setup -59.1 ps (TNS -3221.3 ps), hold -15.9 ps (TNS -181.6 ps), 177722 cells
   slew: 1 nets split by 4 buffers
   [INFO RSZ-0038] Inserted 21 buffers in 20 nets.
   [INFO RSZ-0051] Resized 490 instances: 154 up, 0 up match, 0 down, 336 VT
   repaired, setup (func, all) at SS: setup -19.9 ps (TNS -51.1 ps), hold -15.9 ps (TNS -181.6 ps), 177771 cells
   start, hold (func, no_csr) at SS: setup -49.7 ps (TNS -134.0 ps), hold -17.7 ps (TNS -230.6 ps), 177771 cells
   start, hold (func, no_csr) at FF: setup 193.9 ps (TNS 0.0 ps), hold -26.7 ps (TNS -686.2 ps), 177771 cells
   [INFO RSZ-0032] Inserted 145 hold buffers.
   repaired, hold (func, no_csr) at SS: setup -49.7 ps (TNS -169.9 ps), hold 5.1 ps (TNS 0.0 ps), 177916 cells
   repaired, hold (func, no_csr) at FF: setup 193.9 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 177916 cells
   start, hold_csr_ff (func, csr) at FF: setup 205.8 ps (TNS 0.0 ps), hold 8.9 ps (TNS 0.0 ps), 177916 cells
   start, hold_csr_ss (func, csr) at SS: setup -49.7 ps (TNS -147.2 ps), hold 27.8 ps (TNS 0.0 ps), 177916 cells
   start, shift_ff (shift, all) at FF: setup 543.7 ps (TNS 0.0 ps), hold 5.2 ps (TNS 0.0 ps), 177916 cells
   repaired, shift_ss (shift, all) at SS: setup 138.2 ps (TNS 0.0 ps), hold 20.1 ps (TNS 0.0 ps), 177916 cells
   start, typical (func, all) at TT: setup 138.2 ps (TNS 0.0 ps), hold -1.9 ps (TNS -4.3 ps), 177916 cells
   repaired, typical (func, all) at TT: setup 138.2 ps (TNS 0.0 ps), hold 5.2 ps (TNS 0.0 ps), 177916 cells
   start, finish (func, all) at SS: setup -49.7 ps (TNS -147.2 ps), hold 3.1 ps (TNS 0.0 ps), 177916 cells
   repaired, finish (func, all) at SS: setup -19.9 ps (TNS -50.2 ps), hold 3.1 ps (TNS 0.0 ps), 177919 cells
   start, final (func, no_csr) at SS: setup -3.8 ps (TNS -10.2 ps), hold 3.1 ps (TNS 0.0 ps), 177919 cells
   start, final (func, no_csr) at FF: setup 193.9 ps (TNS 0.0 ps), hold -18.2 ps (TNS -260.2 ps), 177919 cells
   setup repaired, final (func, no_csr) at SS: setup -19.9 ps (TNS -51.2 ps), hold 3.1 ps (TNS 0.0 ps), 177920 cells
   repaired, final (func, no_csr) at FF: setup 193.9 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 177923 cells
   ECO: 201 cells added, 1115 nets to route again
   ECO: 31 new cells named rebufferN / 148 holdN / 2 cloneN / 1 load_slewN / 20 wireN / 4 eco_slew_N
   Total         11516242         27092            0.24%             0 /  0 /  0

The nine sessions took 1,340 s (22 min) on 10 threads, at most 6.9 GB. Setup repair at SS stops at
-19.9 ps in each session that repairs it, on paths long in logic, and the readings between sessions
move by up to 30 ps in both directions (the setup step's -19.9 ps read -49.7 ps in the next session;
the finish step's -19.9 ps read -3.8 ps in the final one, whose own repair then read -19.9 ps again).
Each session reads the nets that an earlier one changed from their placement; a likely cause, not
checked, is that the resizer estimates the nets of every cell that it touches in the same way, so
that which nets are estimated differs from one reading to the next. The ECO's readings are not sign-off figures; the ECO route's extraction
and the whole run are. The ECO added 201 cells (run 22's: 455) and left 1,115 nets to route again.

ECO route
---------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3605.    (attempt 1, iteration 0, 17 min 15 s)
   [INFO DRT-0199]   Number of violations = 495.     (attempt 1, iteration 1, 16 min 45 s)
   [ERROR DRT-1231] Pin u_detector.u_normalize.u_u1_re.q\[1\]$_DFF_P_/SE does not have access point
   ECO route: attempt 1 stopped on u_detector.u_normalize.u_u1_re.q\[1\]$_DFF_P_/SE; net scan_enable_leaf_137 is routed again
   [INFO DRT-0199]   Number of violations = 4096.    (attempt 2, iteration 0, 18 min 41 s)
   [INFO DRT-0199]   Number of violations = 936.
   [INFO DRT-0199]   Number of violations = 887.
   [INFO DRT-0199]   Number of violations = 455.
   [INFO DRT-0199]   Number of violations = 443.     (iterations 4 to 64, each under a second)
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   Design area 49532 um^2 46% utilization.
   eco_route: 5942.78 s, 40980892 kB

The ECO's detailed route stopped on DRT-1231 in its third iteration, on the scan enable pin of a flop
whose net the ECO had not touched, as in run 22. The retry of ``7add900`` removed that net's wires,
routed it globally again and started the router again in the same session, on a database that held
the stopped attempt's work. The second attempt ended at 443 violations (341 metal spacing, 60 shorts,
25 end-of-line keep-out, 9 recheck, 5 end-of-line spacing, 3 cut spacing, all on M2 and spread over
the block), which 60 iterations left as they were, and the stage wrote ``eco.odb`` without failing,
since neither routing stage looked at the count. Both now fail on any violation left, and the ECO
route's retry starts each attempt afresh from ``eco_placed.odb`` in a new session (``1dce9e9``); the
check fails on this report (443) and on a missing one, and passes on the routing stage's (0). The
ECO route of the new scripts has not run yet.

ECO database, flow readings
---------------------------

One corner a session on ``eco.odb`` with the stage's extraction (``eco.spef``), despite its routing
violations:

.. code-block:: text

   SS: setup -7.3 ps (TNS -24.7 ps), hold 5.3 ps (TNS 0.0 ps)
   FF: setup 211.4 ps (TNS 0.0 ps), hold 1.4 ps (TNS 0.0 ps)
   slew, capacitance, fanout: no violation at SS or at FF

   slack   cells   wires    skew  class  endpoint
   -7.3500 867.7000 39.3900 69.8900  logic  u_detector.gen_branch[1].u_branch.u_distance.q[6]$_SDFF_PP1_
   -7.1100 907.6300 33.2900 58.3900  logic  u_detector.gen_branch[1].u_branch.wide_sum[1][31]$_DFF_P_
   -2.7900 878.4000 28.8300 86.8500  logic  u_qr.g_argmin[1].u_argmin.least_norm[12]$_DFFE_PP_
   -2.6700 878.4000 28.8000 86.7800  logic  u_qr.g_argmin[1].u_argmin.least_norm[14]$_DFFE_PP_
   -1.5800 874.6400 39.3800 69.4800  logic  u_detector.gen_branch[1].u_branch.u_distance.q[12]$_SDFF_PP1_

The ECO took setup at SS from -59.1 to -7.3 ps and hold at FF from -30.2 to +1.4 ps in the flow's
reading. The setup misses left are the branch's distance sum, ``wide_sum`` into ``u_distance``, and
the QR argmin, all long in logic. The stage's own timing report, with SS, TT and FF loaded in one
session, reads -130.6 ps hold at SS and -171.0 ps at FF, which the one-corner readings above do
not show; its figures are not used.

Sign-off on the ECO layout
--------------------------

``signoff run signoff/banian_msd.toml -D layout=eco --only slack,clocks,electrical -j 12`` with its own
output folder, on the ECO database above (whose route left 443 violations), with the sign-off
configuration and pending rows as committed at ``b89a200``; 29 minutes for slack and electrical, 47
for clocks:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1739 s
           fail pending/*: nothing fails under the pending row banian_msd:electrical: remove the row
   OPEN  slack        39 of 42 items passed, 1740 s
           fail setup/func/SS: -0.007348 ns (at least 0), u_detector.gen_branch[1].u_branch.wide_sum[0][7]$_DFF_P_/QN to u_detector.gen_branch[1].u_branch.u_distance.q[6]$_SDFF_PP1_/D; 10 of 36246 endpoints miss, by 0.02471 ns in all
           fail hold/shift/TT: -0.001394 ns (at least 0), s_axil_araddr[4] to u_csr.s_axil_rdata[19]$_SDFFCE_PN0P_/D; 2 of 36244 endpoints miss, by 0.002717 ns in all
           fail hold/shift/FF: -0.005928 ns (at least 0), s_axil_araddr[4] to u_csr.s_axil_rdata[18]$_SDFFCE_PN0P_/D; 6 of 36244 endpoints miss, by 0.02085 ns in all
   OPEN  clocks       11 of 13 items passed, 2792 s
           fail slew/func/TT: 116.17 ps (at most 60), u_chest_in.h_matrix[361]$_DFF_P_/CLK; 244 of 17874 pins over
           fail slew/shift/TT: 116.17 ps (at most 60), u_chest_in.h_matrix[361]$_DFF_P_/CLK; 244 of 17874 pins over
   figures: period_ns=1 setup_slack_ns=-0.007348 hold_slack_ns=-0.005928
   port_skew/func/SS/clk: 0.036059 ns (at most 0.05); 0 of 892 port registers over
   hold/func: SS 0.005321, TT 0.005282, FF 0.00483 ns
   slew/func/SS: 0 pins over; worst 0.3035 ns (at most 0.32); capacitance/func/FF: worst 15.02 fF (at most 23.04)

- Electrical passes every item of its own, so its pending row is removed (run 17: 98 pins over the
  slew limit at SS).
- The clocks group passes port skew at every corner (36.1 ps at SS against 50; run 17: 54.8 ps) and
  fails clock pin slew at TT: 116.2 ps against the kit's 60 ps on 244 of 17,874 clock pins, worst on
  the chest window's registers. Run 17 read 41.1 ps. The likely cause, not traced yet, is the gated
  groups of up to 32 registers that hang on one buffer beside their gate since ``71fefa7``
  (run 26), which the chest columns' gates are.
- Slack: setup at SS misses by 7.3 ps on 10 endpoints of branch 1's distance sum and the QR argmin,
  as the flow's reading said; hold in the functional mode is met at every corner; hold in shift
  misses by 5.9 ps at FF and 1.4 ps at TT on 8 paths from ``s_axil_araddr`` into the CSR block's
  read data, which the ECO's shift session at FF read at +5.2 ps.

This is not a whole run and not on a layout without routing violations: the groups judged here must be
judged again on the ECO route of ``1dce9e9``.
