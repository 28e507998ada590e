Run 27: run 26's layout routed, and the ECO's steps tried on run 22's routed layout
==================================================================================

Two pieces of work: ``make route THREADS=10`` in the main checkout on run 26's hold database (scripts of
``71fefa7`` for the tree and hold stages, ``route.tcl`` as in run 22), and, beside it on 4 to 5
threads in a folder of its own, trials of the ECO's steps on run 22's routed database, which gave the
nine steps of ``c52fb2e``. ``make eco`` on run 27's routed database (scripts of ``c52fb2e``) then
started, and the build folder was lost with the machine before it ended: no extracted figure of run
27's routed layout and no ECO figure of it was read. The next layout (run 28) is built from an empty
folder.

Routing
-------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:  11.29% of the resources used, overflow 0
   [INFO DRT-0199]   Number of violations = 43664.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 5370.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 3842.    (iteration 2)
   ...
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] elapsed time = 02:27:49, peak = 38.2 GB
   wire length by layer, um: M2 239,225  M3 356,492  M4 231,556  M5 34,351  M6 18,631  M7 562
   Total number of vias = 1649926.
   [INFO ANT-0002] Found 0 net violations.
   Design area 49496 um^2 46% utilization.
   route: 9784.96 s, 39125068 kB

The stage took 2 h 43 min on 10 threads (run 22: 2 h 57 min) and 39.1 GB at its peak. The router ended
with 0 violations and no antenna violation, at 46% of the core, with about 880,800 um of wire (run 22:
882,755 um). The picture is ``figures/route-run27.png``.

ECO steps tried on run 22's routed layout
-----------------------------------------

The trials read run 22's routed database and the router's extraction, with the ECO's scripts changed
between them; the figures are each session's own readings (the session's nets that the ECO changed are
estimated from their placement, every other net keeps its extracted values).

Old order (one corner a session, as run 22's ECO):

.. code-block:: text

   setup at SS:    setup -72.9 -> -24.8 ps (2,416 cells resized, 2,165 of them threshold-voltage swaps)
   hold at FF:     hold repaired; a delay cell HB4xp67 (119.7 ps at SS) put on a shared segment
   finish at SS:   start -87.9 ps on u_detector.u_candidates.u_w2.q[62]

The setup session stopped on branch 1's ``wide_sum[1][31]``, the distance sum of four partial
products. The hold repair at FF alone keeps setup only at FF, so it spent on a path that SS needed.

The nine steps of ``c52fb2e`` (hold at SS and FF together, the csr_clk paths' hold left out there and
repaired at each corner alone):

.. list-table::
   :header-rows: 1

   * - step
     - reading
   * - setup (SS)
     - setup -20.2 ps at SS, read afresh by the next session
   * - hold (SS and FF, csr_clk left out)
     - setup at SS kept at -20.2 ps; hold +8.8 ps at SS, +5.0 ps at FF; 398 cells
   * - hold_csr_ff
     - hold -6.3 -> +7.3 ps at FF
   * - hold_csr_ss
     - hold +25.1 ps at SS
   * - shift_ff, shift_ss
     - hold +5.0 ps at FF, +19.8 ps at SS
   * - typical (TT)
     - hold -0.7 -> +6.7 ps
   * - finish (SS)
     - setup -20.2 -> +0.2 ps in the session
   * - final (SS and FF)
     - start: setup -8.7 ps at SS, hold -7.4 ps at FF (TNS -79 ps); setup repaired to +0.1 ps; hold
       +3.1 ps in the session's reading with no cell changed

A fresh reading of the final step's legalised database (a session that reads it as the ECO's steps do)
gave -3.4 ps setup at SS on one endpoint (``gen_branch[1].scale_part[1][15]``) and -7.4 ps hold at FF
on ``u_chest_in.h_matrix[74]`` and its neighbours (chest port to the chest window's registers). The
ECO added 484 cells (412 hold, 46 rebuffer, 11 slew, 13 wire, 4 clone, 4 load slew) and left 1,823 nets
to route again. On 5 threads the two-corner hold session took 404 s and 5.6 GB, the others 160 to
230 s, and the final step 478 s and 6.9 GB.

What the trials show:

- a session's own reading after repair is better than the next session's by several ps (the setup
  step's -24.8 against -20.2 read afresh, the finish step's +0.2 against -8.7), because the nets
  that it changed are read from their placement, not from their extracted wires. The ECO's own
  readings are not sign-off figures;
- a repair with FF alone undoes setup at SS, and the one after it at SS undoes hold at FF. The ECO now
  loads both. The hold stage (``hold.tcl`` of ``71fefa7``) has the same order, and run 22's routed
  layout read -28.6 ps hold at FF after it; run 28's hold stage loads both corners as well;
- the worst setup endpoints left, ``wide_sum`` (a four-operand 34-bit sum) and ``scale_part`` after
  the energy sum, are long in logic. Useful skew cannot serve both, since one stage's capture is the
  next one's launch. They are not re-pipelined;
- the hold miss left at FF is on the chest port's window, whose input budget fixes the launch.

DRT-1231 probe
--------------

On run 22's ECO database, the flop at whose scan enable pin the ECO's detailed route stopped
(``u_qr.g_lane[1].u_project.dot_re_re_high[14]``, SDFHx1) and its neighbours neither moved nor changed
between the routed and the ECO database. ``pin_access`` alone on that database (4 threads, 29 min)
gave every signal pin of the design a preferred access point, none missing. The stop therefore arises
inside the detailed router's workers, which re-route the whole design in the ECO's first iteration
(35 GB), not in pin access. The ECO route's retry (``7add900``) routes such a net again; how often it
is needed on a new layout is not known.

Not run: the ECO on run 27's routed layout to its end, its extraction, and any sign-off group on run
27's layout.
