Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS SS, ps
     - TNS SS, ns
     - hold FF, ps
     - overflow
     - DRC
     - area, um2
   * - 01
     - ``edb44fe``
     - synthesis, four branches
     -
     -
     -
     -
     -
     - 46,344 (153,806 cells)
   * - 02
     - ``edb44fe``
     - placement, 308 x 237 um core
     - -1,417.6
     - -737.5
     - -7.1
     - not routed
     - not routed
     - 45,759 placed
   * - 03
     - ``9db993a``, ``ba9f2c9``
     - synthesis, two branches
     -
     -
     -
     -
     -
     - 45,359 and 45,928 (146,950 and 152,656 cells)
   * - 04
     - ``ba9f2c9``
     - placement, 380 x 292 um core, density 0.60
     - -1,011.9
     - -87.0
     - -5.1
     - not routed
     - not routed
     - 47,193 placed (157,467 cells)
   * - 05
     - ``4f42ad3``
     - placement of run 04 rebuilt and analysed; fence and repair trials stopped
     - -1,011.9
     - -87.0
     - -5.1
     - not routed
     - not routed
     - 47,193 placed (157,467 cells)
   * - 06
     - ``647ef11`` RTL, ``00f0d47`` flow
     - placement with the strips beside the macros blocked; stopped in full setup repair
     - -259.6 before repair, -109.8 when stopped
     - -38.2 before repair
     - not measured
     - not routed
     - not routed
     - 151,927 cells synthesized
   * - 07
     - ``04b6bfb``
     - placement with the normalization pre-scaled; stopped in setup repair, reverted
     - -286.5 before repair, -101.6 when stopped
     - -48.7 before repair
     - not measured
     - not routed
     - not routed
     - 159,474 cells synthesized (46,700 um2)
   * - 08
     - ``647ef11`` RTL, ``1e7ad73`` flow
     - placement with setup repair of the worst 5% of endpoints; stopped in repair
     - -259.6 before repair, -144.5 from iteration 370 on
     - -38.2 before repair, -31.9 when stopped
     - not measured
     - not routed
     - not routed
     - 151,927 cells synthesized
