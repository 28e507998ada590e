Run 11: QR operands read from the present slots, with a bypass
==============================================================

The QR engine's operand registers used to read the next state of the working columns, so a row that the
normalization or a projection lane wrote in one cycle reached the operand register through the unit's
clamp, the columns' write select and the operand's read select in that same cycle. They now read the
columns as they stand, and a row written in that cycle comes straight from the unit's output. The
schedule and every operand value are unchanged. The new engine was proven equal to the old one with
Yosys (``equiv_make``, ``equiv_struct``, ``equiv_simple`` and ``equiv_induct`` with the same units in
both, 14,152 equivalence points, all proven), and the unit QR bench and the top bench pass.

The run used the flow of ``cb0a363`` with 5 threads. Its constraints did not yet declare the reset port
paths to the outputs false (run 09); those paths ended with positive slack here.

.. code-block:: text

   synth: 149,510 cells (run 09's netlist: 151,927)
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0094] Found 385 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 19 out of 385 (5.00%) violating endpoints...
          0* | ... | -121.799 |   -28494.3 | ... |    385 | u_qr.g_lane\[0\].u_project.residual_re\[29\]$_DFFE_PP_/D
      final | ... 493 resized ... |    0.336 | ... |      0 |
   [INFO FLW-0301] SS max: worst slack -5.9 ps, total negative slack -41.3 ps
   [INFO FLW-0301] FF min: worst slack -4.4 ps, total negative slack -4.4 ps
   Design area 46592 um^2 42% utilization.

.. list-table::
   :header-rows: 1

   * - placement, SS
     - run 09
     - run 11
   * - worst slack before setup repair
     - -259.6 ps
     - -121.8 ps
   * - failing endpoints before repair
     - 624
     - 385
   * - worst slack, end of stage
     - -166.2 ps
     - -5.9 ps
   * - total negative slack, end of stage
     - -15.4 ns
     - -41.3 ps
   * - hold at FF, before hold repair
     - -4.5 ps
     - -4.4 ps
   * - cells, area
     - 151,927 synthesized, 47,162 um2
     - 149,510 synthesized, 46,592 um2

Setup repair now ends with every endpoint met at its own estimate, and detailed placement and mirroring
give back 5.9 ps. The worst paths left are the lanes' inner products from ``u_qr.dot_q``, the update
products from the coefficient registers and the detector's normalization, each within 6 ps. Placement
is inside the 5% band (-50 ps) with ideal clocks and placement parasitics. The picture of the same
RTL's placement in run 12 is ``runs/figures/place-run12.png``.

A second change was tried on top: the Q rows of the update read a cycle earlier and held in the lane
beside its multipliers, for run 09's worst path. It passed the unit QR bench and the top bench, but its
placement was stopped before the end, because this run already met the band, so it is not in the RTL.

Not checked here: the clock tree, routing and extraction of this netlist. The first full pass (run 10)
used run 09's netlist.
