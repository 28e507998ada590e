Run 18: the ECO stages on run 16's routed database
==================================================

``make eco``'s stages, run by hand on a copy of run 16's ``final.odb`` (``flow/scripts/extract.tcl``, then
``flow/scripts/eco.tcl`` on 4 threads and ``flow/scripts/eco_route.tcl`` on 14), with the scripts of
``108fba1``. The ECO of run 16's session stopped with GRT-0703 at its first setup move; this
run decided how the stage repairs a routed database.

What failed first
-----------------

.. code-block:: text

   [INFO GRT-0019] Found 0 clock nets.
   [INFO GRT-0014] Routed nets: 0
   [WARNING EST-0026] Missing route to pin u_llr_out.gen_entry\[2\].data\[238\]$_DFF_P_/SE in net scan_enable_leaf_344.
   (969 such warnings)

A full ``global_route`` ahead of the incremental one, tried so that the incremental route would have
routes to start from, routed nothing: the global router skips every net that already has wires. So
there is no global route to estimate changed nets from on a routed database, and an incremental route
started there stops at the first net that repair changes (GRT-0703 in run 16's trial).

Fix
---

- Repair runs without an incremental route. Every routed net keeps its extracted values from the SPEF;
  nets that repair makes or changes are estimated from their placement.
- After legalisation, a net is routed again only if it gained or lost a pin, or if one of its cells
  moved or took a master with other pin shapes. A threshold-voltage swap keeps its place and its wires:
  the cell is locked through legalisation like an unchanged one.
- ``global_route`` then routes only the nets without wires, those of the ECO, and writes
  ``eco_placed.odb``; ``eco_route.tcl`` routes them in detail in a session of its own, keeping every
  other net's wires.
- repair_design found 6 slew violations where sign-off finds 98 to 115 pins over 320 ps (run 17),
  because it estimates each net that it visits from its placement. Before it runs, each net with a pin
  over the limit with its extracted wires gets a buffer for each 30 um square of its loads, and a
  buffer driver under BUFx12f is replaced by BUFx12f.

Repair
------

.. code-block:: text

   routed, SS: setup -89.9 ps (TNS -32155.4 ps), hold -107.8 ps (TNS -984.6 ps)
   routed, TT: setup 80.4 ps (TNS 0.0 ps), hold -137.2 ps (TNS -2032.9 ps)
   routed, FF: setup 157.2 ps (TNS 0.0 ps), hold -194.0 ps (TNS -7928.2 ps)
   slew: net u_detector.gen_branch\[0\].u_branch.stage\[24\], 5 pins in 3 squares
   slew: net net37082, 108 pins in 1 squares
   slew: net net33508, 85 pins in 2 squares
   slew: net net33500, 78 pins in 2 squares
   slew: net net38184, 9 pins in 5 squares
   slew: 5 nets split by 13 buffers
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0094] Found 1179 endpoints with setup violations.
       final |      11 |    3330 |      433 |     11 |   101 |    +0.1% |  -44.967 |   -28432.2 |    -1507.9 |    193 |
   [INFO RSZ-0051] Resized 3330 instances: 190 up, 0 up match, 0 down, 3140 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 5249 endpoints with hold violations.
       final |       0 |     975 |            0 |    +0.9% | -193.994 | -1509.817 | u_csr.write_data_held$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   repaired, placement estimates for the changed nets, SS: setup -45.0 ps (TNS -1747.8 ps), hold -36.0 ps (TNS -244.6 ps)
   repaired, placement estimates for the changed nets, TT: setup 96.1 ps (TNS 0.0 ps), hold -137.2 ps (TNS -1053.1 ps)
   repaired, placement estimates for the changed nets, FF: setup 170.7 ps (TNS 0.0 ps), hold -194.0 ps (TNS -1509.8 ps)
   ECO: 6360 cells added, 12749 nets to route again
   [INFO GRT-0096] Final congestion report:
   Total         11547536         77518            0.67%             0 /  0 /  0

The session's own readings hold SS, TT and FF at once. Its setup at SS equals sign-off's (-89.9 ps in
both), but its hold does not: with three corners loaded csr_clk carries the slow corner's latency up to
its clock gate, so the session sees hold misses of -137 and -194 ps at TT and FF on CSR scan inputs
where sign-off, one corner at a time, reads -37 and -40 ps (run 17). Hold repair chases those and stops
short of them (RSZ-0064).

Detailed route
--------------

``eco_route.tcl`` on 14 threads reads ``eco_placed.odb``, whose guides cover only the 12,749 nets of the
ECO. The router's pin access (104,574 groups) took about 16 minutes, and its first iteration then ran over
the whole die:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 50% with 4710 violations.
       Completing 100% with 8802 violations.
   [INFO DRT-0199]   Number of violations = 9421.
   [INFO DRT-0267] cpu time = 08:12:08, elapsed time = 00:41:08, memory = 36601.71 (MB), peak = 40252.08 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.

The first iteration took 41 minutes and left 9,421 violations, a fifth of the 45,469
that run 16's full route left after its first iteration; the later iterations work on those.

A first try on 4 threads had reached 80,000 pin access groups after about 31 minutes of running and was
restarted on 14; the try before it, on 3 threads beside the whole sign-off run of run 17, was stopped by the kernel's
out-of-memory killer at 20 GB. With 14 threads the router peaked at 40.3 GB in its first iteration. The detailed route had not
ended when this record was landed, so the ECO's database has no extracted timing and no sign-off
reading yet, and the ECO is not part of ``make signoff``. Its repair figures above are the session's
readings with placement estimates for the changed nets.

The 6,360 cells that the stage counts as added are more than the buffers that the repairs report
(13 + 3 + 433 + 11 clones + 975 = 1,435); the difference has not been traced.
