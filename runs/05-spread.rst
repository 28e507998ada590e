Run 05: where the failing paths of run 04 lie
=============================================

Run 04 was rebuilt from a clean build folder (RTL of ``4f42ad3``, same as ``ba9f2c9``). Synthesis took
699 s and placement 2,051 s on 8 threads, and the result matched run 04 to the picosecond, so the flow
repeats exactly. Its 1,296 failing endpoints were then grouped by the units of their start and end
registers.

.. code-block:: text

   endpoints  worst ps  from -> to
          57   -1011.9  u_qr.u_rsqrt -> u_qr.u_rsqrt (diagonal_part_6 -> diagonal_7)
         408    -360.7  u_qr.run, the QR engine's advance enable -> QR registers
         337    -254.3  u_qr.u_rsqrt.shift_7 -> normalization, dot products, working columns
          60    -201.6  u_qr.u_rsqrt.yq -> normalization
         267    -146.2  other QR engine paths (projection lanes, argmin)
          19    -124.4  u_chest_in.channel_state -> tone store
          32     -96.8  rxv_tvalid, rxv_tuser -> packet control, context, LLR credits
          60     -65.1  scan_en -> detector registers
           5     -39.5  csr_rst_n -> s_axil_awready, wready, arready, rvalid, bvalid
          51     -49.8  detector and tone store internal paths

The worst path has 1,959 ps of arrival for about 550 ps of logic. Its gates stand at x = 102, 229, 380,
25, 301 and 174 um in turn, and 29 fF nets with BUFx16f repeaters make up the rest. The square-root
unit's 478 registers spread over x = 2 to 381 um and y = 35 to 293 um. The picture below
(``scripts/unit_map.py``: QR engine pink, its square-root unit red, detector blue, tone store green,
LLR output magenta, gates grey) shows why. The band below the macros holds the logic at about 45% of its
area, but nothing kept logic out of the strips beside the outer macros. The QR engine climbed the west
strip, and its square-root unit ended at the top of it, 150 um above the rest of the engine and 300 um
from the R registers near the east macros that its results feed.

.. image:: figures/units-run05.png
   :width: 600

A second cause shows in the names. ``u_qr.u_rsqrt.shift_7`` drives the normalization and the dot
products as well as the diagonal, because synthesis merged it with the normalization's own copy of the
shift, so one register is pulled towards both.

Two changes were tried on this placement and stopped:

- The QR engine's 8,125 registers were fenced in an inclusive region over the west 190 um of the
  band, leaving gates free. Global placement diverged (GPL-0323 at iteration 800, HPWL 3.2e6 um
  against 0.8e6 um without the region).
- ``repair_timing -setup`` after detailed placement, on the placement as it was: WNS went from
  -1011.9 to -819.8 ps in 587 iterations and about 20 minutes, with all 1,085 endpoints still failing.
  Repair cannot shorten the wires.

Fix, in run 06: soft blockages over the strips beside the macro row, like those in the channels, so
that all logic is placed in the band, and setup repair in the placement stage.

Not checked here: clock tree, routing and extraction.
