Run 04: placement at two branches, resized outline
===================================================

The two-branch netlist of commit ``ba9f2c9`` (run 03, 152,656 cells) on a core resized to 380 x 292 um
for 46% utilization, with the flow settings of commit ``412df23``: macros flush with the north edge in
R0/MY pairs, power grid, timing- and routability-driven global placement at a density of 0.60, repair
and detailed placement, ideal clocks.

.. code-block:: text

   [INFO FLW-0100] core 379.998 x 291.870 um, 110910 um2
   [INFO FLW-0301] SS max: worst slack -1011.9 ps, total negative slack -86951.1 ps
   [INFO FLW-0301] FF min: worst slack -5.1 ps, total negative slack -32.0 ps
   Design area 47193 um^2 43% utilization.
   cells 157467: LVT 35234, RVT 110775, SLVT 11458
   PASS SLVT share 7.3% (limit 35%)

Against run 02 the total negative slack fell from -737 ns to -87 ns, so the pipelining removed most
failing paths. The worst ones are now wire paths inside the QR engine's square-root unit
(``u_qr.u_rsqrt.diagonal_part_6`` to ``diagonal_7``): 1,959 ps of arrival, of which about 900 ps are
BUFx12f and BUFx16f wire repeaters and the gates driving them. The layout picture shows why: at a
density of 0.60 the netlist, about three times its planned area, fills the whole band and the strips
beside the outer macros, and the shared units of the QR engine sit up to 200 um from their operands.
The reset paths to the AXI4-Lite ready and valid outputs still miss by 15 to 39 ps after placement
repair (in 15 ps of logic plus about 80 ps of port buffers against 100 ps).

Hold at FF misses by 5 ps on SRAM inputs, which hold repair after the clock tree is meant to cover.

Next: a denser placement to keep each unit together (run 05), then the QR engine's remaining long
paths; the reset-to-output paths need the port buffers sized up or a shorter gate.

Not checked in this run: clock tree, routing, extraction.

The floorplan check passed every item on this database (macro count, orientation MY R0 MY R0 MY R0 MY R0,
north edge, 20.008 um channels, halos, channel blockages, pin sides and order, routing layers; scan
chains expected missing) and failed as it should on the swapped pin order. ``signoff run --early`` on
it passed placement (taps), exceptions, constrained and sdc in both modes, 37,480 timed endpoints.
