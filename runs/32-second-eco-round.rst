Run 32: a second ECO round on the routed ECO layout, top straps midway on M8 and M9, and threshold voltage swaps
================================================================================================================

Run 31's layout (RTL of ``2107c80``, ECO of ``6c33454``) was kept: its build folder survived and every
stage's content stamp matched. A whole ``make signoff`` on it was started again and stopped after
80 minutes, once the causes below were read, so that the new layout could be judged in this session;
its own checks had passed. The second round (``flow/scripts/eco2.tcl``, ``eco2_route.tcl``,
``eco_procs.tcl`` of ``8696575``) ran on the routed ECO database, the threshold voltage swaps
(``eco_vt.tcl`` of ``416e41b``) on the second round's, and ``make signoff`` judged that layout.

Causes
------

**Hold, the ECO against its own route.** Run 31's ECO read hold at +5.0 ps at SS and FF at its end,
and its routed layout missed by 4.7 ps on ``chest_tdata[74]`` into ``u_chest_in.h_matrix[266]``. The
reference register of the port budget was not the cause: an analysis session with SS and FF loaded, on
the ECO layout with its own extraction, read -4.6 ps at SS and -4.1 ps at FF, as sign-off did. The
ECO's sessions read every net that they did not change with the routing stage's extraction, but the
ECO's detailed route moves wires beside the cells that it adds. The port net of ``chest_tdata[74]``,
which no session changed, went from 15.8 fF to 10.9 fF, and in the ECO's last session the same path
read +12.5 ps:

.. code-block:: text

   ECO's last session (eco_placed.odb, routing stage's SPEF)   chest_tdata[74] (in) 50.1 ps   slack  12.5 (MET)
   ECO layout, its own extraction (eco.odb, eco.spef)           chest_tdata[74] (in) 37.4 ps   slack  -4.6 (VIOLATED)

**Setup, a port buffer 101 um from its pin.** Placement put each input's own buffer beside the logic
that it feeds. ``rxv_tvalid``'s BUFx12f (``input234``) stood at (98.9, 97.5) um, 100.7 um from its pin
on the south edge, so the constraints' BUFx2 drove the whole wire:

.. code-block:: text

      1   20.3  168.8   83.8 1067.6 ^ rxv_tvalid (in)
               188.7    0.0 1067.6 ^ input234/A (BUFx12f_ASAP7_75t_SL)
   ...
                            1256.3   data arrival time   (u_detector.u_context.gen_slot[0].u_slot.u_clock_gate.u_icg/ENA)
                             -33.3   slack (VIOLATED)

The context slots' gate clock pins come at 1,317.5 ps against the reference register's 1,533.8 ps, so
the port transition, five cells and the ICG's 64.5 ps setup have about 225 ps. With the buffer at the
pin and the wire's 17 fF set on its output, an analysis session read +46.7 ps, and hold from the port
+56.9 ps.

**IR drop, the top mesh.** The drop on VSS (run 31's ``--only ir`` run, 22.4 mV, 3.20%) spread smoothly
over the logic in the south half of the die, 10 to 22 mV in 10 um bins from y = 0 to 100 um and 2 to
7 mV over the SRAMs, highest 31 um south of the nearest VSS bump row. Cells directly under a VSS bump
at (82.2, 46.5) um read 16 mV, so the drop builds up in the mesh between the bumps, not in a rail or
a via stack. The M8 and M9 straps are 1.6 um wide at a 25 um pitch for each supply, and the kit allows
at most 2 um.

Fixes
-----

``make eco2`` reads ``eco.odb`` with ``eco.spef`` (a net that the round changes keeps its placement
estimate) and runs eight sessions: the ``ports`` step moves the buffer of every input whose worst
setup path misses 10 ps, if it is the port's only load and stands more than 20 um away, to the pin;
then setup at SS, hold at SS and FF, csr_clk's hold at FF and at SS, hold in shift, hold at TT, and
setup and hold at SS and FF with legalisation and a global route of the changed nets. Its route adds
a VSS and VDD pair midway between the grid stage's own on M8 and M9, with the grid's via arrays at
every new crossing, and makes the new M9 straps part of the supply pins so that the abstract obstructs
them outside the bump pads.

OpenROAD 26Q2 stops with signal 11 in ``GlobalRouter::addDirtyNet`` when repair changes a cell on a
database on which every net has wires (seen with ``repair_timing`` on ``eco.odb``, and not once a
single net's wires were removed). The ``ports`` step therefore removes the moved buffers' wires at
once, and stops with an error when it moved nothing.

Stages
------

Times on 10 threads, from ``logs/runtime.txt``:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - second round, eight sessions
     - 1,286 s (run again after an edit of ``eco_procs.tcl``, with the same figures)
     - ``rxv_tvalid``'s buffer moved 100.7 um to its pin (``chest_tuser[0]`` at -32.0 ps has a hold
       cell as its load and was left to setup repair); setup -32.0 to +7.2 ps at SS in the setup
       step; last step +10.0 ps setup at SS, hold +5.4 ps at SS and +5.0 ps at FF; 11 cells added,
       105 nets routed again
   * - second round's route
     - 3,540 s, 41.2 GB, first attempt
     - top straps: VSS 11 on M8 and 15 on M9 with 895 via arrays, VDD 11 and 14 with 872;
       violations by iteration 749, 501, 500, 6, 0; antenna 0; 46% (49,445 um2)
   * - threshold voltage swaps
     - 212 s, extraction 99 s
     - the route's layout read -10.6 ps at SS (TNS -41.2 ps) on ``u_qr.g_lane[1].u_project``'s
       dot products, whose path starts with a 32.5 fF net and four RVT cells; 62 cells to SLVT in
       three rounds, +6.0 ps at SS
   * - views
     - 590 s
     - the abstract has 29 VDD and 30 VSS M9 straps as supply pins, with the 48 and 35 bump pads

Analysis sessions on the swapped layout with the route's extraction, one corner each, read hold at
+4.7 ps at FF, +5.4 ps at TT and +4.7 ps at FF in shift.

The IR trial
------------

The top straps were first added to a copy of run 31's ECO layout (``irtrial.odb``, streamed with
``stream_gds``) and judged by sign-off's ir group alone:

.. code-block:: text

   signoff run signoff/banian_msd.toml -D layout=irtrial --only ir -j 2 --out build/signoff/irtrial
   drop/VDD  pass  1.1143 % (at most 3), 7.8 mV at clkbuf_7_39__f_clk_regs (84.996, 49.95)
   drop/VSS  pass  1.434 % (at most 3), 10 mV at clkbuf_6_0_0_clk_regs (107.946, 15.12)

against 2.67% and 3.20% from the same group on the ECO layout itself (``--out build/signoff/ir32``).
Picture of the second round's M8 and M9: ``figures/mesh-run32.png``; the routed layout:
``figures/eco2-run32.png``.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` at ``8696575`` on the ``eco_vt``
layout. The project's own checks passed, each bad case failing as it must. The command took 5,532 s:

.. code-block:: text

   PASS  lock, size, structure, design, bench (15 of 15), coverage, equiv, placement, mutants,
         gatesim (24 of 24), grid, rtl (7 of 7), crossings, power, electrical (13 of 13), parasitics,
         corners, macros, drc, exceptions, constrained, clocks (13 of 13), sdc, lvs, routing, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record (19 figures written to runs/signoff.csv)
   FAIL  slack  42 of 43 items passed
         fail pending/*: nothing fails under the pending row banian_msd:slack: remove the row
   FAIL  ir     2 of 3 items passed
         fail pending/*: nothing fails under the pending row banian_msd:ir: remove the row
   SIGNOFF FAIL banian_msd (not signed off): 26 passed; failed: ir, slack

   setup/func/SS   pass 0.006016 ns, wide_low_low[1][11] to wide_sum[1][33] of branch 0
   hold/func/FF    pass 0.004725 ns, scan_in[5] to u_csr_reset_sync.rst_q/SI
   drop/VDD        pass 1.1146 % (at most 3), 7.8 mV at clkbuf_7_39__f_clk_regs
   drop/VSS        pass 1.4344 % (at most 3), 10 mV at clkbuf_6_0_0_clk_regs
   port_skew/func/SS/clk  pass 0.030598 ns (at most 0.05)
   slew/func/TT (clocks)  pass 41.488 ps (at most 60)

The run read ``signoff/pending`` at its start, while the rows of run 31's slack and ir misses were
still in it; both are removed now. A ``--only slack,ir`` run with the rows removed was started at
landing (``--out build/signoff/only33``); a whole run without them is the next step.

.. list-table::
   :header-rows: 1

   * - figure
     - run 31 (ECO layout)
     - run 32 (``eco_vt`` layout)
   * - setup at SS
     - -33.3 ps, 13 endpoints
     - +6.0 ps
   * - hold
     - -4.7 ps at SS, -3.5 ps at FF
     - +5.2 ps at SS, +4.7 ps at FF
   * - IR drop, VSS / VDD
     - 3.20% / 2.67%
     - 1.43% / 1.11%
   * - power at TT
     - not read
     - 112.4 mW
   * - area
     - 49,415 um2
     - 49,445 um2

Not done or not read: why the second round's route took about 20 ps from the QR projection paths; a
whole run with the stale pending rows removed; the grid stage's and the placement stage's own
versions of the top straps and the port buffers, which a new layout would need.
