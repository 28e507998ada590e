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
