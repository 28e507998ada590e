Run 22: run 21's layout routed, and the ECO on it
=================================================

``make eco THREADS=10`` in the main checkout, from run 21's hold database (kept by its content stamps,
scripts of ``6575480``). Routing ran with the scripts of ``0a91e01``. The ECO sessions ran with those of
``49ef67a``, which came in while the router ran: the scan flops free to resize, and repair without
its last sweep.

Routing
-------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total         13385324       1516817           11.33%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 43577.   (iteration 0, 49 min 45 s)
   [INFO DRT-0199]   Number of violations = 5442.    (iteration 1, 59 min 47 s)
   [INFO DRT-0199]   Number of violations = 3627.    (iteration 2, 30 min 45 s)
   [INFO DRT-0199]   Number of violations = 76.      (iteration 3, 17 min 50 s)
   [INFO DRT-0267] cpu time = 24:01:48, elapsed time = 02:40:55, memory = 33031.74 (MB), peak = 38199.07 (MB)
   Total wire length = 882755 um.
   Total number of vias = 1656491.
   [INFO ANT-0002] Found 0 net violations.
   Design area 49625 um^2 46% utilization.

The stage took 10,591 s (2 h 57 min) and 39.1 GB at its peak, on 10 threads. The router ended with 0
violations and no antenna violation. The picture is ``figures/route-run22.png``.

Extracted figures
-----------------

The ECO's first session reads the router's own extraction (``extract.tcl``), one corner a session:

.. code-block:: text

   start, setup at SS: setup -72.9 ps (TNS -12208.3 ps), hold -30.0 ps (TNS -619.0 ps), 178793 cells
   start, hold at FF: setup 205.4 ps (TNS 0.0 ps), hold -28.6 ps (TNS -1187.2 ps), 178849 cells

Setup at SS routed came within 0.1 ps of the hold stage's estimate (-73.0 ps), and the worst paths
are those of run 21. The scan enable tree broke the slew limit: its second-level buffers drove about
40 leaves each across 60 um squares, and the leaves' inputs saw up to 393 ps at SS against 320. The
tree now has 30 um squares and a third level (``scan.tcl``, for the next rebuild).

ECO
---

.. code-block:: text

   slew: 4 nets split by 11 buffers
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 15 nets.
   [INFO RSZ-0051] Resized 1865 instances: 202 up, 0 up match, 0 down, 1663 VT
   repaired, setup at SS: setup -21.4 ps (TNS -89.0 ps), hold -30.0 ps (TNS -659.5 ps), 178849 cells
   repaired, hold at FF: setup 205.4 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 179257 cells
   repaired, typical at TT: setup 133.2 ps (TNS 0.0 ps), hold 6.7 ps (TNS 0.0 ps), 179258 cells
   start, finish at SS: setup -87.9 ps (TNS -502.3 ps), hold 5.0 ps (TNS 0.0 ps), 179258 cells
   repaired, finish at SS: setup 0.1 ps (TNS 0.0 ps), hold -18.6 ps (TNS -22.5 ps), 179248 cells
   ECO: 455 cells added, 1699 nets to route again
   Total         11516056         33300            0.29%             0 /  0 /  0

The four sessions took 19 minutes. The setup session took TNS from -12.2 ns to -0.09 ns, mostly by
threshold-voltage swaps, which keep their wires. The hold buffers at FF cost setup at SS again
(-87.9 ps on a few endpoints), and the last session closed setup at SS in its own reading, with hold
at SS left at -18.6 ps on a few endpoints. Those readings keep the extracted values of every net that
the ECO did not touch and estimate the rest from the placement. Nets that repair removed stay in the
kept SPEF and are reported as not found (STA-1650); they are read for nothing.

ECO route
---------

.. code-block:: text

       Completing 30% with 1624 violations.
       elapsed time = 00:11:50, memory = 34938.84 (MB).
   [ERROR DRT-1231] Pin u_qr.g_lane\[1\].u_project.dot_re_re_high\[14\]$_DFFE_PP_/SE does not have access point
   eco_route: 1862.87 s, 37471484 kB

The detailed route of the ECO's nets stopped in its first iteration, 31 minutes in (16 of them pin
access), on the scan enable pin of a flop whose net (``scan_enable_leaf_400``) the ECO had not
touched. The router re-routes the wires around its markers in that iteration, so any net near the
ECO's cells can meet a pin that has no access point left. ``eco_route.tcl`` now removes the wires of
that pin's net, routes it globally again and runs the router again, five times at most (``7add900``).
Run again on this run's ECO database (``eco_route.tcl`` alone, 10 threads), the router stopped at the
same pin after 32 minutes, and the loop took over:

.. code-block:: text

   [ERROR DRT-1231] Pin u_qr.g_lane\[1\].u_project.dot_re_re_high\[14\]$_DFFE_PP_/SE does not have access point
   ECO route: attempt 1 stopped on u_qr.g_lane\[1\].u_project.dot_re_re_high\[14\]$_DFFE_PP_/SE; net scan_enable_leaf_400 is routed again
   [INFO GRT-0014] Routed nets: 1700

The second attempt was in its pin access when this record was written, and its end is not known.

Not run: the ECO's detailed route to its end, its extraction, and any sign-off group on run 22's
layout. The ECO's databases are kept outside the build folder, since the next layout (run 26)
replaces run 21's tree and hold stages there.
