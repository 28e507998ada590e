Run 29: the ECO with a clock slew step, clock delays for the last setup misses and port hold in shift
=====================================================================================================

``make eco THREADS=10`` and then ``make signoff THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in the
main checkout at ``726edfb``, on run 28's build folder: synthesis to routing as run 28 built them (their
content stamps unchanged), the ECO's sessions and route anew with the scripts of ``726edfb``.

Causes read on run 28's ECO layout
----------------------------------

Run 28's sign-off groups (``--only slack,clocks,electrical``) left three misses. Each was read on that
layout with sign-off's extraction before the scripts changed:

- Clock pin slew, 116.2 ps at TT against 60 ps: every pin over 60 ps lies on one of the chest window's
  16 gated groups (``u_chest_in.gen_column[*].gen_part[*].u_clock_gate.u_icg_group``, 60.7 to
  116.2 ps). Each hangs 24 or 25 registers on one BUFx12 beside its gate, and their registers spread
  over 54 to 73 um by 41 to 44 um. The detector's groups span at most 42 by 11 um and read at most
  42.2 ps.
- Setup at SS, -7.3 ps on 10 endpoints: branch 1's ``u_distance.q`` and ``wide_sum[1][31]``, and the
  QR argmin's ``least_norm``. The paths that start at those registers keep 47 to 310 ps at SS.
- Shift hold at FF, -5.9 ps on 8 endpoints from ``s_axil_araddr`` into ``u_csr.s_axil_rdata``. The
  port's minimum input delay is 0 against the register nearest the mean arrival at every corner.
  Sign-off chose ``u_qr.g_lane[1].u_project.update_re_im[0][12]``, 279.4 ps at FF against a mean of
  298.8 ps. An analysis session with SS, TT and FF loaded and the flow's extraction chose
  ``u_qr.input_re[2][44]`` on the same layout, and its FF mean was 305.2 ps: the choice follows the
  extraction. Run 28's shift session at FF alone read hold at +5.2 ps at worst, and this run's shift
  session with the three corners loaded read the same +5.2 ps before its port repair. Loading the
  three corners therefore does not give sign-off's choice; a margin on the port paths covers it. (The
  ECO script's comment says that the ECO's session chose ``u_qr.input_re[2][44]``; it was this
  analysis session.)

ECO changes (``726edfb``)
-------------------------

- A first step, ``clock`` (func, TT), finds every register clock pin over 50 ps of slew on the
  extracted wires, cuts the sinks of each such net in halves across the longer side of their box until
  a part spans at most 60 um (width plus height) and 12 sinks, and drives each part with a BUFx8 at its
  centre from the net's own driver.
- The ``setup`` step, after its repair, gives each register whose D still misses the 5 ps margin a
  BUFx2 between its clock net and its clock pin, when the paths from its output keep at least 40 ps and
  it is not a port register.
- The two shift steps are one, ``shift``, with SS, TT and FF loaded; after the hold repair of every
  path it leaves the paths from registers out and repairs the paths from the ports again to 25 ps.

ECO sessions
------------

.. code-block:: text

   extract: 58.46 s
   start, clock (func, all) at TT: setup 136.9 ps (TNS 0.0 ps), hold -21.5 ps (TNS -334.6 ps), 177722 cells
   clock slew: 16 nets split by 47 buffers
   clock slew: 0 nets with a register clock pin over 50 ps after the split (estimated wires)
   eco_clock: 96.60 s, 4017200 kB
   start, setup (func, all) at SS: setup -59.1 ps (TNS -3221.3 ps), hold -28.2 ps (TNS -368.8 ps), 177769 cells
   slew: 1 nets split by 4 buffers
   [INFO RSZ-0038] Inserted 21 buffers in 20 nets.
   [INFO RSZ-0051] Resized 490 instances: 154 up, 0 up match, 0 down, 336 VT
   setup repaired, setup (func, all) at SS: setup -19.9 ps (TNS -51.1 ps), hold -28.2 ps (TNS -368.8 ps), 177818 cells
   clock delay: u_detector.gen_branch[1].u_branch.wide_sum[1][31]$_DFF_P_ at -19.9 ps delayed, its own paths kept 54.3 ps
   ...
   clock delay: 17 registers
   repaired, setup (func, all) at SS: setup -3.1 ps (TNS -3.1 ps), hold -28.2 ps (TNS -368.8 ps), 177835 cells
   eco_setup: 381.44 s, 4171192 kB
   repaired, hold (func, no_csr) at SS: setup -49.7 ps (TNS -162.7 ps), hold 5.1 ps (TNS 0.0 ps), 177984 cells
   repaired, hold (func, no_csr) at FF: setup 194.6 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 177984 cells
   start, shift (shift, all) at FF: setup 543.7 ps (TNS 0.0 ps), hold 5.2 ps (TNS 0.0 ps), 177984 cells
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   repaired, shift (shift, all) at SS: setup 138.2 ps (TNS 0.0 ps), hold 67.2 ps (TNS 0.0 ps), 177997 cells
   repaired, shift (shift, all) at TT: setup 405.7 ps (TNS 0.0 ps), hold 39.1 ps (TNS 0.0 ps), 177997 cells
   repaired, shift (shift, all) at FF: setup 543.7 ps (TNS 0.0 ps), hold 25.4 ps (TNS 0.0 ps), 177997 cells
   eco_shift: 194.76 s, 7117452 kB
   repaired, typical (func, all) at TT: setup 137.5 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 177997 cells
   repaired, finish (func, all) at SS: setup -3.4 ps (TNS -3.4 ps), hold 3.1 ps (TNS 0.0 ps), 178000 cells
   repaired, final (func, no_csr) at SS: setup -3.4 ps (TNS -3.4 ps), hold 5.1 ps (TNS 0.0 ps), 178006 cells
   repaired, final (func, no_csr) at FF: setup 194.6 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 178006 cells
   ECO: 284 cells added, 1236 nets to route again
   ECO: 47 new cells named eco_clock_N
   ECO: 17 new cells named eco_clock_delay_N
   ECO: 167 new cells named holdN
   ECO: 31 new cells named rebufferN, 20 wireN, 4 eco_slew_N, 2 cloneN, 1 load_slewN

The clock step split 13 of the 16 nets in three parts, two in two and one in four. Its hold reading
at TT moved from -21.5 to -25.4 ps (TNS -334.6 to -611.8 ps), on routed nets that the later steps
repair; the chest registers' clock therefore arrives a little later than before, by at most about
4 ps at TT on the paths that moved. The clock delays took the setup step's reading from -19.9 to
-3.1 ps at SS: 17 registers, all in branch 1 (``wide_sum[1][30]``, ``[31]``, ``[33]`` and 14 of
``u_distance.q``); the QR argmin read above the 5 ps margin in this session and got none. The next
session read -49.7 ps at SS, as in run 28, where the changed nets' estimates replace what the setup
step had sized; the finish step repaired it to -3.4 ps. The ECO's sessions took 24 minutes and added
284 cells (run 28: 201).

ECO route
---------

.. code-block:: text

   attempt 1: violations 4400 (iteration 0), 534 (iteration 1), then
   [ERROR DRT-1231] Pin u_detector.u_normalize.u_u1_re.q\[1\]$_DFF_P_/SE does not have access point
   ECO route: stopped on u_detector.u_normalize.u_u1_re.q\[1\]$_DFF_P_/SE; net scan_enable_leaf_137 is added to eco_reroute.txt for the next attempt
   eco_route: 2253.83 s, 39008380 kB
   attempt 2, from eco_placed.odb with scan_enable_leaf_137 routed again:
   [INFO DRT-0199]   Number of violations = 4427.
   [INFO DRT-0199]   Number of violations = 549.
   [INFO DRT-0199]   Number of violations = 459.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 49543 um^2 46% utilization.
   eco_route: 2861.49 s, 40044612 kB

The fresh-session retry of ``1dce9e9`` worked as meant: the second attempt ended with 0 violations and
0 antenna, and the routing violation check passed on its report. The two attempts took 85 minutes
and 40.0 GB at the peak. The picture is ``figures/eco-run29.png``.

The ECO route's own timing report loads the three corners in one session and is not used (see the
README); it read -17.1 ps setup at SS.

Sign-off
--------

Views: 214, 115 and 110 s at SS, TT and FF. ``signoff run signoff/banian_msd.toml -D layout=eco -j 12
--record``, started by make at 22:10; the groups in the order they reported, with the seconds from the
start (notes cut):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  bench        14 of 14 items passed, 107 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  crossings    4 of 4 items passed, 298 s
   PASS  mutants      2 of 2 items passed, 558 s
   PASS  gatesim      22 of 22 items passed, 651 s
   PASS  lvs          7 of 7 items passed, 793 s
   PASS  grid         7 of 7 items passed, 1067 s
   PASS  macros       7 of 7 items passed, 1310 s
   PASS  rtl          7 of 7 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 1504 s
   PASS  power        3 of 3 items passed, 3154 s
   PASS  electrical   13 of 13 items passed, 3407 s
   PASS  parasitics   3 of 3 items passed, 3410 s
   OPEN  slack        35 of 42 items passed, 3413 s
   PASS  corners      11 of 11 items passed, 3413 s
   FAIL  ir           1 of 2 items passed, 4573 s
   PASS  exceptions   3 of 3 items passed, 5263 s
   PASS  constrained  19 of 19 items passed, 5264 s
   OPEN  clocks       12 of 13 items passed, 5264 s
   PASS  sdc          22 of 22 items passed, 5264 s
   PASS  routing      6 of 6 items passed, 5911 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL banian_msd (not signed off): 25 passed; failed: ir; open: slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl group passes on a routed layout for the first time: every register and SRAM input compared
with the RTL, 57 of 55,068 compare points on 20,000 random cycles. Electrical passes all 13 items.

The misses, read in sign-off's reports (``timing/MODE/CORNER``):

- Setup at SS in func, 19 endpoints: 14 of the chest gates' enables from ``chest_tvalid`` (-0.7 to
  -18.0 ps), ``chest_tvalid`` into ``u_chest_in.channel_failed`` (-2.3 ps), the QR argmin's
  ``least_norm[12]`` and ``[14]`` (-2.7 and -2.6 ps), branch 1's ``u_energy.q[25]`` (-0.6 ps) and a QR
  projection register (-0.3 ps). Branch 1's distance sum, run 28's worst at -7.3 ps, passes after the
  clock delays. The enables' port budget is set against ``u_tone_store.gen_entry[0].rinv[21]``; why
  they lost up to 18 ps since run 28, where they passed, was not traced.
- Hold at FF: 22 endpoints from ``chest_tdata`` and 6 from the QR's input registers, all into
  ``u_chest_in.h_matrix``, in func (-7.8 ps); in shift the same 27 and 5 from ``s_axil_araddr`` and
  ``s_axil_awaddr`` into the CSR block (-7.7 ps). The worst path, ``chest_tdata[32]`` into
  ``h_matrix[320]``, has its capture clock through the gate (283.2 ps), the group buffer (302.5 ps) and
  the clock step's BUFx8 (327.5 ps) to 335.2 ps, against a reference register at 279.7 ps. The BUFx8
  level therefore made these misses, which the ECO's sessions, reading the new nets on placement
  estimates, did not see.
- Hold at SS and TT, 1 and 2 endpoints in both modes: the QR's input registers into
  ``h_matrix[78]/SI`` (-2.0 and -2.5 ps), the same later clock.
- Port skew at SS: 57.3 ps against 50 on 18 of 892 port registers, the chest window's
  (``h_matrix[13]`` at 550.8 ps against a mean of 493.5 ps): the same level again.
- Static IR drop on VSS 3.04% against 3% (21.3 mV at ``clkbuf_5_0_0_clk_regs``, (92.3, 21.6) um, in the
  chest window's corner of the die); VDD 2.75%. The last IR reading was run 17's, on a layout before the
  designed tree (2.84% and 2.64%), so the share of the ECO's 64 clock buffers was not read.

Conclusion: the clock slew fix works on slew, but a level below the group buffers belongs in the tree
stage, where the balancing counts it; in the ECO it costs the port registers' skew and hold. The
clock delays cleared the distance sum. The port repair in shift did not reach ``s_axil_araddr``: the
ECO read it about 31 ps higher than sign-off (C-11). The next step is the tree stage's cut of the
chest groups, the tree, hold and routing stages again, and this ECO without its clock step.

``make signoff`` ended with status 2: the command's verdict is **SIGNOFF FAIL** (ir had no pending row;
it has one now), and every project check passed, each bad case failing as it should (four-state,
scan shift, SLVT share, floorplan with its pin-order and utilization cases, clock report). The run
took 7 minutes for the views and 5,911 s (1 h 39 min) for the command at ``-j 12``. ``--record`` wrote ``runs/signoff.csv`` (18 figures;
power 112.1 mW, wire length 882,522 um, cell area 22,069 um2).

``scripts/clock_report.tcl`` on the ECO layout, on the flow's own extraction:

.. code-block:: text

   clk      SS    all registers    17771 pins,  460.3 to  550.8 ps, mean  493.5, skew  90.5
   clk      SS    port registers    892 pins,  463.8 to  550.8 ps, mean  495.7, skew  87.0
   clk      SS    SRAM clock pins     8 pins,  463.9 to  485.6 ps, mean  478.2, skew  21.7
   csr_clk  SS    all registers     103 pins,  483.9 to  491.8 ps, mean  487.6, skew   7.9
   csr_clk  SS    port registers     65 pins,  483.9 to  489.4 ps, mean  486.8, skew   5.5
   clk      FF    all registers    17771 pins,  275.4 to  337.3 ps, mean  299.2, skew  61.9
   clk      FF    port registers    892 pins,  281.6 to  332.3 ps, mean  300.2, skew  50.6
   clk      FF    SRAM clock pins     8 pins,  292.2 to  305.5 ps, mean  300.5, skew  13.3
   csr_clk  FF    all registers     103 pins,  291.3 to  297.9 ps, mean  294.7, skew   6.5
   csr_clk  FF    port registers     65 pins,  291.3 to  296.6 ps, mean  294.2, skew   5.2
