Run 12: the landed placement, from a clean clone
================================================

``make ci`` on a clean clone of ``e45ed69`` with 8 threads: the RTL of run 11 and the constraints with
the reset assertion paths to the outputs declared false. This is the placement that CI rebuilds.

.. code-block:: text

   synth: 826.67 s; 149,510 cells
   [INFO RSZ-0094] Found 398 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 19 out of 398 (5.00%) violating endpoints...
          0* | ... | -143.924 |   -29971.8 | ... |    398 | u_qr.g_lane\[1\].u_project.product_im\[20\]$_DFFE_PP_/D
      final | ... 408 resized ... |   -6.247 | ... |      1 | u_qr.g_lane\[1\].u_project.dot_re_re_low\[19\]$_DFFE_PP_/D
   [INFO FLW-0301] SS max: worst slack -4.8 ps, total negative slack -35.1 ps
   [INFO FLW-0301] FF min: worst slack -3.8 ps, total negative slack -3.8 ps
   Design area 46590 um^2 42% utilization.
   place: 2242.09 s

.. list-table::
   :header-rows: 1

   * - placement, SS
     - run 09
     - run 11
     - run 12
   * - worst slack before setup repair
     - -259.6 ps
     - -121.8 ps
     - -143.9 ps
   * - failing endpoints before repair
     - 624
     - 385
     - 398
   * - worst slack, end of stage
     - -166.2 ps
     - -5.9 ps
     - -4.8 ps
   * - total negative slack, end of stage
     - -15.4 ns
     - -41.3 ps
     - -35.1 ps
   * - hold at FF, before hold repair
     - -4.5 ps
     - -4.4 ps
     - -3.8 ps

Runs 11 and 12 have the same RTL and differ in the thread count (5 and 8) and in the reset paths, so
their global placements differ, and the worst slack before repair with them. Both end inside the 5%
band. The worst paths at the end are a lane's inner product, a detector branch's distance sum and the
lanes' update products, each within 5 ps, all with ideal clocks and placement parasitics.

The same CI run passed the model tests, the four-state simulation and its bad case, the sign-off
command's lock, design, bench, coverage (99.8% of lines, 99.8% of branches) and mutants (26 of 30, one
more proved equivalent; 18 of 20 in control), the floorplan check and its bad case. Its early sign-off
run was paused while a detailed route filled the machine's memory, and finished afterwards (see the
README for its result).
