Run 08: the placement stage with setup repair of the worst endpoints
====================================================================

The RTL of ``647ef11`` (the head's RTL) on the flow of ``1e7ad73``: strips beside the macro row blocked,
and ``repair_timing -setup -repair_tns 5`` after detailed placement, which takes the worst path and the
worst 5% of the 624 failing endpoints (31).

.. code-block:: text

   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0094] Found 624 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 31 out of 624 (5.00%) violating endpoints...
        0* | ... | -259.632 |   -38193.2 | ... |    624 | u_qr.normalize_im ...
      190* | ... | -154.621 |   -34039.7 | ... |    624 |
      370* | ... | -144.521 |   -33554.9 | ... |    624 | u_qr.g_lane\[1\].u_project.update_re_re ...
     1100* | ... | -144.521 |   -31895.2 | ... |    624 |

Up to detailed placement the run repeats run 06 exactly (the same figures before repair). Repair then
follows the same course: the worst slack came to -144.5 ps by iteration 370 and stood there past
iteration 1,100, at about 100 iterations a minute, while the total fell slowly. The run was stopped
there to land the session's work, so it has no final report: hold at FF, the SLVT share and the area of
this placement were not measured.

Fix: the placement stage now stops repair at 500 iterations, which keeps the stage's time bounded and,
on this run's course, its worst slack at about -144.5 ps. That form of the stage has not been run to the
end yet.

The worst paths left are the QR engine's normalization (the variable shift and clamp on the product
register, written into the working columns and read back through the operand selects in one cycle) and
the projection lanes' update products, whose logic alone has 56 ps to spare (timed without wires on the run 04 netlist) but whose registers lie far
apart in the engine. Both call for RTL changes to the engine's schedule: a registered normalization
output with the lanes one cycle later, or operand reads from the slots' present state instead of their
next state.

Not checked here: clock tree, routing and extraction.
