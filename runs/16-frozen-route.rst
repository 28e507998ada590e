Run 16: the frozen RTL routed on the frozen outline
===================================================

``make signoff THREADS=10 SIGNOFF_JOBS=12`` in a clean clone of ``6b853ea``, with an empty build folder:
the frozen RTL (``cc66e05``) on the frozen outline (``c999720``), built from synthesis on. Synthesis,
placement, scan and the clock tree gave run 15's figures again, to the tenth of a picosecond, since
nothing that they read has changed and the thread count is fixed. Routing took 3 h 31 min, so make was
stopped when routing had ended, before the views and the whole sign-off run: these need about two and a
half hours more than the session had left. The build folder keeps the routed database, and a later
``make signoff`` on a checkout whose stage inputs have the same content starts at the views.

Stages
------

.. code-block:: text

   synth: 874.83 s, 839348 kB
   floorplan: 28.02 s
   pdn: 389.16 s, 3222116 kB
   [INFO FLW-0301] SS max: worst slack -3.5 ps, total negative slack -25.4 ps
   [INFO FLW-0301] FF min: worst slack -4.8 ps, total negative slack -4.8 ps
   Design area 46556 um^2 43% utilization.
   place: 2330.57 s, 2998264 kB
   scan: 141.76 s, 1710276 kB
   [INFO RSZ-0032] Inserted 15211 hold buffers.
   SS setup: worst slack -90.3 ps, total negative slack -21417.2 ps
   FF hold: worst slack -204.1 ps, total negative slack -10506.6 ps
   Design area 49801 um^2 46% utilization.
   cts: 801.38 s, 3221580 kB

Routing
-------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             2227160        517023           23.21%             0 /  0 /  0
   M3             2900684        594112           20.48%             0 /  0 /  0
   M4             2232810        312705           14.00%             0 /  0 /  0
   M5             2392408         55402            2.32%             0 /  0 /  0
   M6             1807395         31719            1.75%             0 /  0 /  0
   M7             1825640           498            0.03%             0 /  0 /  0
   Total         13386097       1511459           11.29%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 45469.     (iteration 0, 59 min)
   [INFO DRT-0199]   Number of violations = 5749.      (iteration 1, 66 min)
   [INFO DRT-0199]   Number of violations = 3709.      (iteration 2, 42 min)
   [INFO DRT-0199]   Number of violations = 119.       (iteration 3, 22 min)
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 28:44:13, elapsed time = 03:12:23, memory = 32985.32 (MB), peak = 39245.01 (MB)
   Total wire length = 879504 um.
   Total number of vias = 1673683.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 49801 um^2 46% utilization.
   route: 12682.81 s, 40186888 kB

Global routing left no overflow, at 11.3% of the resources against run 14's 10.9% on the larger core,
and detailed routing ended with no violation and no antenna violation. It took 3 h 12 min on 10 threads
with a 39.2 GB peak, against run 14's 2 h 41 min: each of the first four iterations ran 10 to 20%
longer on the smaller core. The routed picture is ``runs/figures/route-run16.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (``4d872f0``, 380 x 292 um)
     - run 16 (``6b853ea``, 375.3 x 288.63 um)
   * - cells, as the SLVT share check counts them
     - 171,343
     - 170,727
   * - global route usage, overflow
     - 10.9%, 0
     - 11.3%, 0
   * - router violations after iteration 0
     - 44,220
     - 45,469
   * - detailed route
     - 2 h 41 min, 37.6 GB
     - 3 h 12 min, 39.2 GB
   * - wire length
     - 876,289 um
     - 879,504 um
   * - utilization, routed
     - 44.9%
     - 46.0%

Register comparison with the RTL
--------------------------------

Run 14's rtl check left 3,612 registers and 91 SRAM inputs unproved, although its RTL and layout were of
one commit. We ran the check alone on run 16's synthesized database, with a copy of the configuration
that names it (not committed), and read its ``points.txt``:

.. code-block:: text

   differs registers u_qr.rinv[1][36]
   only in the RTL: u_qr.rinv[6][...]            only in the final netlist: u_qr.rinv[0][...]
   only in the final netlist: u_detector.u_candidates.reciprocal_part_high[0][18]
   only in the RTL: u_qr.update_v_re[1][...]     only in the final netlist: u_qr.update_v_re[0][...]

The front end turns every unpacked array into a memory, and the flow's synthesis script reshapes those
memories (``opt_mem_widen``, ``memory_share``, ``memory_dff``) before mapping them to flip-flops. The
reciprocal store ``rinv``, seven words of 48 bits in the RTL, comes out as 96-bit words, so netlist
register ``rinv[w][b]`` holds RTL word ``2w`` or ``2w + 1``. The check reads the RTL's arrays word by word,
pairs registers by name, and then compares different words. The differing ``rdiag[1][36..]`` of run 14 is
the same kind of pairing. Gate-level simulation and the equivalence with the synthesized netlist do not
depend on these names, which is why they pass.

Mapping the arrays to flip-flops before synthesis proper (``memory_collect`` and ``memory_map`` in the
flow's canonicalization hook) keeps each word's name. It was tried on synthesis only:

.. list-table::
   :header-rows: 1

   * - rtl check on the synthesized database
     - run 16's synthesis
     - arrays mapped first
   * - registers not proved equal
     - 5,225 of 17,665 (4,988 unmatched, 237 differing)
     - 123 of 18,170, all unmatched
   * - registers resting on random runs (undecided)
     - 156
     - 287
   * - SRAM inputs
     - 91 of 424 differ
     - pass
   * - registers without a partner, RTL / netlist
     - 740 / 419
     - 97 / 0
   * - flip-flops, area
     - 17,874, 45,667 um2
     - 17,874, 45,729 um2

The 123 left are constant flip-flops that synthesis removes. The sliced levels of the detector carry a
real part whose bit 0 is always 1, so ``c1_re[0]``, ``c2_re[0]`` and ``bank_b_re[0]`` in both branches,
``w2_re[0]`` and ``w2_im[0]`` in branch 0 and ``m3[0]`` in branch 1 drop out, and the check reports that
every remaining difference comes through them. How the check should be told of removed constants is not
settled: a ``[[retimed]]`` entry for those nine registers was tried and stopped at 29 minutes and 7.2 GB,
so it is untested. The change to synthesis is not in this run. It changes the netlist that run 16
routed, so it goes in with the next synthesis, with its own routed run.

Clock report
------------

``make clock-report`` on the routed database, one corner a session, with extracted parasitics:

.. code-block:: text

   clk      SS    all registers    17771 pins,  420.5 to  542.9 ps, mean  476.0, skew 122.4
   clk      SS    port registers    889 pins,  421.1 to  510.9 ps, mean  458.1, skew  89.8
   clk      SS    SRAM clock pins     8 pins,  600.6 to  651.0 ps, mean  624.0, skew  50.5
   csr_clk  SS    all registers     103 pins,  463.6 to  471.3 ps, mean  466.5, skew   7.8
   clk      FF    all registers    17771 pins,  249.9 to  336.2 ps, mean  289.1, skew  86.3
   clk      FF    SRAM clock pins     8 pins,  374.0 to  416.3 ps, mean  394.4, skew  42.3

The SRAM clock pins arrive 148 ps after the registers' mean at SS and 105 ps at FF, the channel
buffers' share of it included. The registers that launch the SRAM write data are clocked that much
earlier than the macro that captures it, which is the hold miss on SRAM write data that run 14 showed at
FF.

ECO trial
---------

``flow/scripts/eco.tcl`` (``make eco``, after ``flow/scripts/extract.tcl`` has written the routed
database's SPEF in a session of its own) was run on run 16's routed database with 2 threads, beside the
sign-off groups. It loads SS, TT and FF in one session, reads the SPEF at each corner, starts an
incremental global route, and repairs slew, setup and hold. Its reading of the routed database:

.. code-block:: text

   routed, SS: setup -89.9 ps (TNS -32155.4 ps), hold -107.8 ps (TNS -984.6 ps)
   routed, TT: setup 80.4 ps (TNS 0.0 ps), hold -137.2 ps (TNS -2032.9 ps)
   routed, FF: setup 157.2 ps (TNS 0.0 ps), hold -194.0 ps (TNS -7928.2 ps)
   u_tone_store.u_stage_clock_gate.u_icg/SE  320.00  579.06 -259.06 (VIOLATED)
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0094] Found 1179 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   eco: 1102.00 s, 7940300 kB

Setup repair stopped at its first move with GRT-0703, because the resizer takes the parasitics of the
nets that it changes from the incremental global route. Placement estimates set after the incremental
route started did not change that. A trial on run 16's global-route database had stopped the same way
(GRT-0228 and GRT-0703), so the next attempt has to keep repair off the incremental route. The hold figures of this session are worse than sign-off's, because with three
corners loaded csr_clk carries the slow latency up to its gate at the fast corner. The ECO is therefore
not part of ``make signoff`` yet, and every routed figure here is of the database before it.

Checks on the routed database
-----------------------------

Make was stopped when routing had ended. On run 16's routed database, ``signoff run --only
routing,ir,power,parasitics,slack,clocks,electrical,corners,crossings,placement,macros -j 10`` and the
project's own checks then ran side by side with the ECO trial:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 546 s
   FAIL  crossings    4 of 5 items passed, 664 s
           fail pending/*: nothing fails under the pending row banian_msd:crossings: remove the row
   PASS  macros       7 of 7 items passed, 1420 s
   PASS SLVT share 8.3% (limit 35%)                       (make vt-share: cells 170727)
   PASS utilization: 46.0% of the core, target 46% with 1.0 points over
   PASS scan_chains: 16 of 16 chains traced from scan_in to the scan_out of the same index
   FAIL utilization: 50.0% of the core, target 46% with 1.0 points over   (the bad case)
   PASS 16 chains shifted through                                        (make scan-sim, 28 min)

The crossing check passes on the routed layout of the frozen RTL, and only the stale pending row made it
a FAIL; the head drops that row and the utilization row. When this record was written, 43 minutes into
that run, its timing tool was at func TT, one scene at a time, and
routing, IR drop, power, parasitics, slack, clocks, electrical and corners had not reported. The scan
shift simulation passed through all 16 chains of the routed netlist.
