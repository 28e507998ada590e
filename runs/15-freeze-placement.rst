Run 15: the frozen RTL on the resized core, placement to the clock tree
========================================================================

``make ci`` in a clean worktree of ``c999720`` with 8 threads (the placement that CI rebuilds), then
``make cts`` with 4 threads. The RTL gates the chest and rxv handshakes with the core reset
synchronizer's output (``cc66e05``), and the core is 375.3 x 288.63 um, sized from run 13's area after
the clock tree for 46% (``c999720``).

.. code-block:: text

   synthesis: 149,836 cells
   [INFO FLW-0100] core 375.300 x 288.630 um, 108323 um2
          0* | ... | -103.836 |   -25769.6 | ... |    298 | u_packet.armed$_SDFFE_PP0P_/D
   [INFO FLW-0301] SS max: worst slack -3.5 ps, total negative slack -25.4 ps
   [INFO FLW-0301] FF min: worst slack -4.8 ps, total negative slack -4.8 ps
   Design area 46556 um^2 43% utilization.
   place: 1948.14 s
   (clock tree stage)
          0* | ... | -279.984 |   -57508.4 | ... |   1150 | u_chest_in.gen_column\[1\].u_clock_gate.u_icg/ENA
      final | ... |  -90.947 |   -44469.2 | ... |    992 | u_chest_in.gen_column\[1\].u_clock_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 15211 hold buffers.
   SS setup: worst slack -90.3 ps, total negative slack -21417.2 ps
   FF hold: worst slack -204.1 ps, total negative slack -10506.6 ps
   Design area 49801 um^2 46% utilization.
   cts: 888.23 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 12/13 (``e45ed69``, 380 x 292 um)
     - run 15 (``c999720``, 375.3 x 288.63 um)
   * - cells synthesized
     - 149,510
     - 149,836
   * - placement, SS, worst slack before setup repair
     - -143.9 ps
     - -103.8 ps
   * - placement, SS, end of stage
     - -4.8 ps (TNS -35.1 ps)
     - -3.5 ps (TNS -25.4 ps)
   * - placement, FF hold before hold repair
     - -3.8 ps
     - -4.8 ps
   * - placed area
     - 46,590 um2, 42.0%
     - 46,556 um2, 43.0%
   * - after the clock tree, SS setup
     - -66.5 ps (TNS -14.1 ns)
     - -90.3 ps (TNS -21.4 ns)
   * - after the clock tree, FF hold (two-corner session)
     - -207.8 ps
     - -204.1 ps
   * - hold buffers
     - 11,754
     - 15,211
   * - area after the clock tree
     - 49,835 um2, 44.9%
     - 49,801 um2, 46.0%

The same CI run passed the model tests, the four-state simulation and its bad case, the sign-off
command's lock, design, bench, coverage and mutants (26 of 30 and 18 of 20), the floorplan check (every
item; scan chains expected missing before the scan stage) and its bad pin order case, and the early
sign-off run (placement, exceptions, constrained, sdc).

After the tree the worst setup paths end on the chest column clock gates' enables: ``chest_tvalid``
arrives 500 ps after the mean clock edge (its budget) and passes six gates to an ICG whose own clock
arrives 215 ps before the registers' mean, with 82 ps of setup at the gate. Run 13 began its repair on
the same enables (-229.8 ps) and ended on a detector branch's distance register. The path runs through
the handshake, which now has the synchronizer's output as a third input. The CSR hold misses (-204.1 ps)
are the two-corner session's, as in run 13. This netlist has not been routed.

The crossing check ran on this database after the clock tree, with a copy of the sign-off configuration
that names it as the layout (not committed):

.. code-block:: text

   signoff run build/cts_check.toml --only crossings -j 4
   PASS  crossings    4 of 4 items passed, 144 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/rst_n

Run 14's netlist, from the RTL before the freeze, fails the same check with ``rst_n`` reaching 90
registers and clock gate enables (see run 14).
