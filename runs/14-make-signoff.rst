Run 14: ``make signoff`` on a clean clone of the landed netlist
================================================================

``make signoff THREADS=10`` in a clean clone of ``4d872f0``. The build folder began with the synthesis,
floorplan, power grid and placement of run 12 (a clean clone of ``e45ed69``), whose inputs have the same
content in ``4d872f0``, so make took those four stages as built by their content stamps and ran scan,
the clock tree, routing, the views, the whole sign-off run and the project's own checks. This is the
first routed pass of the landed RTL (``7bec6f9``) and the first with the scan stage that gates
``scan_out`` with ``scan_en``.

Scan and clock tree
-------------------

.. code-block:: text

   scan: 120.18 s; 16 chains of 1,116 to 1,117 flops
          0* | ... | -229.815 |   -55346.4 | ... |   1090 | u_chest_in.gen_column\[3\].u_clock_gate.u_icg/ENA
      final | ... 2575 resized ... |  -65.163 | ... |    695 | u_detector.gen_branch\[1\].u_branch.u_distance.q\[8\]$_SDFF_PP1_/D
   [INFO RSZ-0032] Inserted 11756 hold buffers.
   SS setup: worst slack -66.5 ps, total negative slack -14052.3 ps
   FF setup: worst slack 157.2 ps, total negative slack 0.0 ps
   SS hold: worst slack -167.1 ps, total negative slack -990.9 ps
   FF hold: worst slack -207.8 ps, total negative slack -11530.9 ps
   Design area 49837 um^2 45% utilization.
   cts: 913.92 s, 3270416 kB

These are run 13's figures to the tenth of a picosecond, with two more square micrometres for the
``scan_out`` gates. The hold figures come from the two-corner session (see run 13).

Routing
-------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             2305311        510059           22.13%             0 /  0 /  0
   M3             3001926        602058           20.06%             0 /  0 /  0
   M4             2307080        310654           13.47%             0 /  0 /  0
   M5             2464538         48544            1.97%             0 /  0 /  0
   M6             1851406         34893            1.88%             0 /  0 /  0
   M7             1875516           669            0.04%             0 /  0 /  0
   Total         13805777       1506877           10.91%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 44220.     (iteration 0, 51 min)
   [INFO DRT-0199]   Number of violations = 5378.      (iteration 1, 55 min)
   [INFO DRT-0199]   Number of violations = 3397.      (iteration 2, 35 min)
   [INFO DRT-0199]   Number of violations = 87.        (iteration 3, 16 min)
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:14:14, elapsed time = 02:41:16, memory = 32294.65 (MB), peak = 37574.18 (MB)
   Total wire length = 876289 um.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 49837 um^2 45% utilization.
   route: 10596.16 s, 38475956 kB

Global routing left no overflow (10.9% of the resources), so detailed routing went on at once, and
ended with no violation in seven iterations. The stage took 2 h 57 min on 10 threads with a 38.5 GB
peak; its first 70 minutes shared the machine with run 15 (synthesis, placement and clock tree, at a lower priority).
The routed picture is ``runs/figures/route-run14.png``.

Views
-----

``flow/scripts/views.tcl``, one session a corner, wrote the GDS, the abstract LEF, Liberty at SS, TT and
FF, the netlist, the SPEF, the SDC and the pin order in about 10 minutes.

Whole sign-off run
------------------

``signoff run signoff/banian_msd.toml -j 10``, started by make at 23:27 in the clone of ``4d872f0``,
with that commit's constraints and pending rows. The groups in the order they reported:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   PASS  size         2 of 2 items passed, 100 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  bench        14 of 14 items passed, 192 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  coverage     3 of 3 items passed, 370 s
   FAIL  gatesim      22 of 23 items passed, 959 s
           fail pending/*: nothing fails under the pending row banian_msd:gatesim: remove the row
   PASS  mutants      2 of 2 items passed, 1027 s
   OPEN  crossings    3 of 4 items passed, 1140 s
           fail reset/rst_n: rst_n reaches u_chest_in.gen_column[0].u_clock_gate.u_icg.ENA, which is no
                flip-flop, ... and 87 more
   OPEN  rtl          4 of 6 items passed, 1385 s
           fail registers: 3612 of 17917 registers' next states differ from the RTL: u_qr.rdiag[1][36], ...
           fail macros: 91 of 424 macro inputs differ from the RTL: u_tone_store.gen_sram[7].u_sram.u_ram/ce_in, ...
           note: 514 registers of the RTL have no partner: u_qr.u_normalize.product[3][3], ...
           note: 172 registers of the final netlist have no partner: u_detector.u_candidates.reciprocal_part_high[0][18], ...
   PASS  lvs          7 of 7 items passed, 2651 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 3369 s
           note: the deck ran on 234 of the die's 1170 windows; --seed draws others
   FAIL  power        3 of 4 items passed, 3560 s
           fail pending/*: nothing fails under the pending row banian_msd:power: remove the row
   OPEN  electrical   7 of 13 items passed, 4835 s
           fail slew/func/SS: 9 pins over; worst _225890_/B 0.3593 ns (at most 0.32), scan_enable_region_19_buffer/A 0.3441 ns
           (the same two pins at TT and FF, and in shift)
   FAIL  parasitics   3 of 4 items passed, 4847 s
           fail pending/*: nothing fails under the pending row banian_msd:parasitics: remove the row
   OPEN  slack        35 of 42 items passed, 4851 s
           fail setup/func/SS: -0.080273 ns, u_detector.u_normalize.u_inverse.q[14]$_SDFF_PN1_/QN to
                u_detector.u_normalize.part_low[22]$_DFF_P_/D; 846 of 36234 endpoints miss, by 18.64 ns in all
           fail hold/func/SS: -0.020428 ns, chest_tdata[49] to u_chest_in.gen_column[0].column[49]$_DFF_P_/D; 10 endpoints
           fail hold/func/TT: -0.033198 ns, u_tone_store.gen_sram[7].u_sram.wdata_q[5]$_DFFE_PP_/QN to
                u_tone_store.gen_sram[7].u_sram.u_ram/wd_in[5]; 33 endpoints
           fail hold/func/FF: -0.074589 ns, the same path; 285 endpoints, by 3.745 ns in all
           fail hold/shift/SS, TT, FF: -0.020611, -0.033198, -0.074589 ns on the same paths
   FAIL  corners      11 of 12 items passed, 4854 s
           fail pending/*: nothing fails under the pending row banian_msd:corners: remove the row
   PASS  grid         7 of 7 items passed, 6222 s
   FAIL  placement    4 of 5 items passed, 6422 s
           fail pending/*: nothing fails under the pending row banian_msd:placement: remove the row
   FAIL  macros       7 of 8 items passed, 6577 s
           fail pending/*: nothing fails under the pending row banian_msd:macros: remove the row

   PASS  exceptions   3 of 3 items passed, 7705 s
   PASS  constrained  19 of 19 items passed, 7706 s
           note: timed by set_max_delay alone, with no port budget: csr_rst_n, rst_n
   OPEN  clocks       11 of 13 items passed, 7706 s
           fail slew/func/TT: 85.271 ps (at most 60), u_tone_store.gen_entry[1].rinv[45]$_DFF_P_/CLK; 2 of 17874 pins over
           fail slew/shift/TT: the same
   PASS  sdc          22 of 22 items passed, 7707 s

When this record was written, 2 h 15 min into the run, these had not reported: routing, IR drop,
levels, goals, faults and record.

Every FAIL above is a pending row of ``4d872f0`` under which nothing fails any more: the gate-level
simulation of every bench run, power, parasitics, corners, placement and macros pass on this layout,
and the head drops those rows. These stale rows alone make the run's verdict FAIL, though no design
check fails outside its pending row; the verdict itself had not been printed when this was written. The gate-level simulation passes because the scan stage now gates ``scan_out`` with
``scan_en`` (run 10's netlist failed every run on it).

Timing with extracted parasitics: setup misses only at SS in func, on 846 endpoints led by the detector
normalization's inverse; TT and FF, and the shift mode, meet setup. Hold misses at FF by 74.6 ps on SRAM
7's write data: the SRAM's clock pin arrives 209 ps after the launching register's at FF, 124 ps of it
in the channel's clock buffer, which drives a long wire up the channel, and the clock tree stage's hold
repair saw that wire only as a placement estimate. At SS the hold misses are on ``chest_tdata`` inputs
(-20.4 ps, 10 endpoints). Nine pins exceed the 320 ps slew limit at SS, among them a scan enable buffer, and two clock pins
exceed the 60 ps clock slew at TT (85.3 ps), though not at SS or FF.
None of these has had an ECO on the routed database yet.

The crossing check finds ``rst_n`` reaching 90 registers and clock gate enables through the reset-gated
``chest_tready`` and ``rxv_tready``, as in run 10; the frozen RTL removes that (run 15).

The register comparison with the RTL fails although RTL and layout come from the same commit here, so
run 10's failure was not caused by its older layout. The check leaves 3,538 registers unmatched, 210
undecided and 74 differing (``u_qr.rdiag[1][36]`` and up), with 514 registers of the RTL and 172 of the
netlist without a partner; two-dimensional register arrays (the QR engine's ``rdiag`` and working
columns, the tone store's entries) lead the list. The equivalence of the routed netlist with the
synthesized one and the gate-level simulation of every bench run pass. This has not been traced.

The project's own checks, run by the same make targets on this build while the sign-off run went on:

.. code-block:: text

   PASS no control output unknown after reset                  (four-state)
   FAIL 69 unknown control outputs                            (four-state-bad, must fail)
   PASS 16 chains shifted through                              (scan-sim, routed netlist)
   FAIL 549 mismatches                                        (scan-sim-bad, chain 5 cut, must fail)
   cells 171343: LVT 35285, RVT 122137, SLVT 13921
   PASS SLVT share 8.1% (limit 35%)
   FAIL SLVT share 40.0% (limit 35%)                          (vt-share-bad, must fail)
   clk      SS    all registers    17771 pins,  432.4 to  547.9 ps, mean  481.2, skew 115.5
   clk      SS    port registers    889 pins,  436.0 to  516.8 ps, mean  461.0, skew  80.8
   clk      SS    SRAM clock pins     8 pins,  589.9 to  685.2 ps, mean  646.3, skew  95.2
   csr_clk  SS    all registers     103 pins,  439.4 to  447.6 ps, mean  444.3, skew   8.1
   clk      FF    all registers    17771 pins,  258.7 to  342.0 ps, mean  291.7, skew  83.3
   clk      FF    SRAM clock pins     8 pins,  363.7 to  451.0 ps, mean  415.3, skew  87.3
   csr_clk  FF    all registers     103 pins,  270.1 to  279.0 ps, mean  275.6, skew   8.9
   PASS utilization: 44.9% of the core, target 46% with 1.0 points over
   PASS macro_count, macro_orientation, macro_north, macro_channels, macro_halo, channel_blockages,
        pin_sides, pin_order, routing_layers
   PASS scan_chains: 16 of 16 chains traced from scan_in to the scan_out of the same index, 17870 of 17870 scan flops on them
   FAIL pin_order: 2 pins out of the order of tests/cases/bad_pin_order.csv  (check-floorplan-bad, must fail)
