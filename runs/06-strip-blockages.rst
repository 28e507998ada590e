Run 06: soft blockages beside the macro row, setup repair in placement
=======================================================================

The RTL of ``647ef11`` (the same function as run 04, 151,927 cells after the Icarus-readable rewrite) on
the run 04 outline, with soft blockages over the strips beside the outer macros (flow of ``00f0d47``),
so that the whole netlist is placed in the band below the macro row, and with ``repair_timing -setup``
after detailed placement.

.. code-block:: text

   [INFO RSZ-0034] Found 22 slew violations.                      (run 04: 1,077)
   [INFO RSZ-0038] Inserted 35 buffers in 22 nets.                 (run 04: 3,473 in 1,078)
   [INFO RSZ-0094] Found 624 endpoints with setup violations.
        0* | ... | -259.632 |   -38193.2 | ... |    624 | u_qr.normalize_im\[0\]\[4\]$_DFFE_PP_/D
     1983* | ... | -139.831 |   -31075.3 | ... |    624 | u_qr.g_lane\[1\].u_project.update_re_re ...
     3140* | ... | -109.821 |   -29793.7 | ... |    624 | u_packet.armed$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - placement, SS
     - run 04
     - run 06
   * - worst slack before setup repair
     - -1,011.9 ps
     - -259.6 ps
   * - total negative slack before repair
     - -87.0 ns
     - -38.2 ns
   * - failing endpoints before repair
     - 1,296
     - 624
   * - electrical repair
     - 1,077 slew, 107 capacitance misses
     - 22 slew misses

With the strips closed, the square-root unit sits with the rest of the QR engine and its diagonal adder
is no longer among the failing paths. The worst paths are now the normalization's variable shift and
clamp, whose output is written into the working columns and read back through the operand selects in the
same cycle, and the projection lanes' update products, whose logic alone has 56 ps to spare (timed without wires on the run 04 netlist) but whose
registers lie far apart in the engine. Full setup repair worked on all 624 endpoints. It stood at
-139.8 ps from iteration 1,983 to about 3,000, then reached -109.8 ps with the worst endpoint in the
packet control, and it was stopped there after 3,140 iterations and about 35 minutes. The landed flow
repairs the worst path and the worst 5% of the failing endpoints (run 08).

Not checked here: clock tree, routing and extraction.
