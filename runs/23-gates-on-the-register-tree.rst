Run 23: clock gates on the registers' tree, and the scan flops free to resize
============================================================================

Trials of the clock tree stage and the hold stage on run 21's scanned placement (``scan.odb`` of
``6575480``), on 4 threads in a build folder of their own, while run 22 routed. Run 20 had found that
the worst paths lose about 55 ps to the 5% derates on clock paths that part at the root: the builder
gives the 86 clock gates a tree of their own beside the registers' H-tree, so a path from an ungated
register into a gated group shares almost nothing of its clock path. The worst paths of run 21 end in
gated groups (the branches' distance, energy and scaled registers), launched by ungated registers.

Each trial moves every gate onto the registers' tree net near it that arrives ahead of the gate, and
keeps the gate's own arrival with BUFx2 strings of about 18 ps each. The gates' tree is then removed
(48 to 51 buffers).

.. list-table:: Trials, clock tree stage at SS, estimated
   :header-rows: 1

   * - trial
     - gates against their own arrival
     - balancing buffers, registers' mean
     - setup after the stage's repair
   * - run 21 (gates' own tree)
     - as built
     - 686, 553.0 ps
     - -76.7 ps (TNS -16.3 ns)
   * - 1: gates hung straight on the nearest tree net
     - up to 95.7 ps off
     - 1,329, 594.3 ps
     - not kept
   * - 2: one BUFx8 feed for each tree net chosen
     - -14.5 to +51.6 ps
     - 654, 566.8 ps
     - -58.3 ps (TNS -13.0 ns)
   * - 3: one BUFx4 feed for each gate, at the net's nearest pin
     - -33.7 to +21.7 ps
     - 1,090, 566.1 ps
     - -80.9 ps (TNS -20.0 ns)
   * - 4: as 2, with rounds that trim the strings, and the scan flops free
     - -29.6 to +28.0 ps
     - 849, 558.9 ps
     - -59.5 ps (TNS -12.1 ns)

Trial 3 shows why a tree net must take a single new load. One net took 28 feeds, its slew rose to
44 ps, and every register below it came about 40 ps later (the worst path's launch at 634.5 ps
against 590.2 in run 21), so that trial lost more than it gained. In trial 4 one SRAM channel also
came 44 ps late: with the gates' tree gone, no tree net near its foot had the arrival that the branch
needs. The branch feed may now take BUFx2 strings as well (run 24).

From trial 4 on, repair may also size the scan flops and swap their threshold voltage. Synthesis must
not use them, which is why they are barred, and run 21 kept 17,656 of its 17,870 flops as SDFHx1 in
LVT, with about 70 ps from clock to output at SS and a buffer behind most of them.

Hold stage on trial 4
---------------------

.. code-block:: text

   before, func at FF: setup 154.6 ps (TNS 0.0 ps), hold -64.6 ps (TNS -71731.3 ps), 170989 cells
   after, func at FF: setup 155.7 ps (TNS 0.0 ps), hold 8.3 ps (TNS 0.0 ps), 178309 cells
   after, shift at FF: setup 541.6 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps), 178311 cells
   after, shift at SS: setup 189.8 ps (TNS 0.0 ps), hold 25.9 ps (TNS 0.0 ps), 178311 cells
   before, func at SS: setup -115.7 ps (TNS -12735.9 ps), hold 2.0 ps (TNS 0.0 ps), 178311 cells
   after, func at SS: setup -49.1 ps (TNS -5027.0 ps), hold 0.7 ps (TNS 0.0 ps), 178316 cells

The first attempt at the functional session at SS stopped OpenROAD with an abort in its change
journal (``odb::dbDatabase::commitEco`` under ``repairSetup_LastGasp``), after the 500 iterations.
The same abort hit run 24's tree stage. Repair now skips its last sweep (``-skip_last_gasp``) in the
tree, hold and ECO stages, and the session then ended as above.

The stage's own lines give the worst endpoint of any kind. Both databases were read again in one
script, with the functional constraints and estimated wires, to split the worst paths by kind:

.. list-table:: Setup at SS after the hold stage, same reading
   :header-rows: 1

   * - worst paths
     - run 21
     - trial 4
   * - register to register
     - -73.0 ps (branch 1's ``wide_sum`` to ``u_distance.q``)
     - -28.9 ps (``u_rotate.part_b_low`` to ``half_sum``)
   * - chest clock gate enables (``chest_tvalid`` to the gates' ENA)
     - -11.1 ps
     - -42.6 ps
   * - ``scan_out[15]`` in the functional mode (SRAM 0's ``ce_q``)
     - -41.5 ps
     - -33.5 ps

Register to register gained 44 ps, and the distance registers left the top of the list. The mean skew
of the worst 100 paths hardly moved (74.8 and 78.8 ps), because the paths that are now worst run
between ungated registers. The chest gates came about 20 ps early in trial 4 (its rounds left some
gates 30 ps off), and their enables, which start at the 500 ps port budget, lost that. The next
version of the rounds (run 24) kept the chest gates within 10 ps of their own arrival.

Not run: routing of any trial. All figures are estimates at the placement.
