Run 31: the three repairs (QR flush, reset handshakes, scan_en timed in shift), laid out again
==============================================================================================

``make eco THREADS=10`` from an empty build folder with the RTL of ``2107c80``, the shift constraints
of ``0a8976c`` and the ECO of ``6c33454``, then ``make signoff``. The build folder of run 30 was gone
with the machine, so synthesis and every stage ran afresh.

The repairs
-----------

**Tag reuse.** A channel that took the tag of a channel still in the QR engine was detected with that
channel's late tones. The engine kept its eight slots across a change of the held channel, and the tone
store took every result whose tag matched the held one and counted writes, not tone numbers. The engine
now has a ``flush`` input, driven by the start or release of the held channel, which clears every slot
valid flag at once. The bench test ``tag_reuse`` runs three rounds: channel 12 cut after 20, 40 and 60
tones, then one, two and three one-beat channels (13; 13, 14; 13, 14, 15), each released by its own rxv
beat, and a whole new channel 12 with a packet checked bit-exact against the model. On the RTL before
the repair (Verilator, the sign-off's bench):

.. code-block:: text

   [cycle 414] MISMATCH: round 1: first beat of packet 12 taken at edge 409, before tone 0 of the new channel 12 could leave the QR engine at edge 501
   [cycle 443] MISMATCH: llr_tdata of qam16 vector 0 (tone 0, tag 12): stream 0 LLR 0 expected 31 seen -31
   BENCH FAIL: 20 mismatches in tag_reuse, stopped

Rounds 2 and 3 failed the same way in a scratch copy of the bench that starts at them (edges 737 and
1065 against bounds of 829 and 1157). With the repair the first beats are taken 144, 152 and 144
cycles after tone 0's last chest beat, and the run passes (0.30 s).

**Reset handshakes.** The chest and rxv handshakes took the core synchronizer's second flop, which is
cleared asynchronously, so an assertion between edges reached registers that the core reset keeps. The
handshakes are now formed from ``ready_q`` and ``rst`` (the synchronizer's plain third flop), the
synchronizer has no asynchronous output, and the reset ports gate only the ready and valid outputs. The
new check ``make async-reset-cone`` follows the fanout of every flop with an asynchronous clear or set
through logic on the synthesized database:

.. code-block:: text

   before the repair (synthesis of 405721e):
   4 cleared flops, 251 nets and 323 cells in their cone
   FAIL 102 pins outside the reset synchronizers depend on an asynchronously cleared flop
   (83 register D pins and 19 clock gate enables)

   run 31's synthesis:
   4 cleared flops, 6 nets and 2 cells in their cone
   PASS the asynchronously cleared flops reach only the reset synchronizers

   bad case (a DROPS register's D moved onto the core synchronizer's cleared flop):
   FAIL 1 pins outside the reset synchronizers depend on an asynchronously cleared flop

A beat offered while its ready was high in the cycle in which ``rst_n`` falls is now refused at the
port but taken by the block. The bench's ``core_reset`` test failed on that at first (DROPS chest 102
where it expected 101, six mismatches in all), and now reads which of the two outcomes happened and
holds every later check to it; with the bench made to expect two more drops, or the RTL made to count
the beat twice, it fails.

**scan_en.** Both modes held ``scan_en`` by case analysis, so no mode timed it. The shift constraints
now hold only ``test_mode``. On the scan database with ideal clocks, ``scan_en`` reaches the 17,956 SE
pins through its root, zone, region and leaf buffers 272 ps after the port at SS (setup slack
+2,121 ps). Its port-to-port path through the AND gate at each chain's end gets two cycles, which the
scan shift simulation asserts; that simulation passes on the hold stage's netlist (16 chains).

CI
--

The first clean-clone CI of the repairs (``17c8015``) failed in ``signoff run --early``: on CI's
unstitched placement ``scan_out`` is still tied low, so the new multicycle matched no path. A row
``early/banian_msd:exceptions:paths`` says so (the whole run judges the exception on the stitched
layout), and CI on a clean clone of ``6c33454`` passed in 640 s at 4 threads, beside the routing stage.

Stages
------

Times on 10 threads, from ``logs/runtime.txt``:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to scan
     - 1,331 s (synthesis 398 s)
     - 53 small gated groups, 18 of them cut among 54 gate copies
   * - tree
     - 352 s
     - 140 gates on the registers' tree by 56 feeds and 238 delay buffers; 861 balancing buffers,
       registers' mean 565.6 ps; SS setup -62.9 ps (TNS -7.89 ns), worst ``rxv_tvalid`` into the
       enables of the context slots' clock gates
   * - hold stage
     - six sessions
     - setup -66.7 ps at SS (TNS -2.03 ns), hold +10.4 ps at SS and +10.0 ps at FF; the shift
       session at SS read setup -13.0 ps on ``rst_n``'s 1 ns bound into ``u_detector.u_context``
   * - routing
     - 5,240 s, 40.1 GB
     - violations by iteration 44,732, 6,147, 4,033, 115, 4, 3, 2, 2, 0; 0 antenna; 885,224 um of
       wire, 1,643,299 vias; 46% (49,415 um2); global route without overflow (11.4% used)
   * - ECO sessions
     - 1,413 s
     - setup -73.0 to -35.9 ps at SS in the setup step; the shift step repaired the reset bound from
       +1.6 to +40.8 ps at SS (extracted) before hold; 198 cells added, 939 nets routed again; final
       step -35.9 ps setup at SS (TNS -105.1 ps), hold +5.0 ps at SS and FF
   * - ECO route
     - 615 s and 826 s stopped on DRT-1231 (the SE pins of ``u_llr_out.gen_entry[2].data[255]`` and
       ``u_tone_store.stage_q[236]``), then 3,370 s, 41.2 GB
     - 0 violations; the routing violation check passed on its report

The worst setup path after the tree and through the ECO is ``rxv_tvalid`` into the enables of
``u_detector.u_context.gen_slot[*].u_slot.u_clock_gate.u_icg``. Its 450 ps port budget counts from the
registers' mean arrival, while the gates' clock pins come about 230 ps earlier (1,377 ps against a
capture register at 1,607 ps at SS, tree stage), so the port transition, five cells and the ICG's
64.5 ps setup have about 225 ps. The synthesized path is the same before and after the repairs
(six cells, 194 ps with ideal wires); runs 29 and 30 did not list it, and the cause of the loss on this
placement was not traced further. Picture: ``figures/route-run31.png``.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` on the ECO layout, at ``57a2a54``.
The project's own checks passed, each bad case failing as it must (four-state simulation, reset cone,
scan shift simulation through 16 chains). The command's groups, as they ended (its routing, levels,
goals, faults and record groups had not ended when this record landed, 90 minutes in, so the run has
no verdict here and ``runs/signoff.csv`` was not rewritten):

.. code-block:: text

   PASS  lock, size, design, structure, bench (15 of 15), coverage, equiv, mutants, gatesim (24 of 24),
         rtl (7 of 7), drc, lvs, parasitics, corners, power, crossings, grid, macros, placement,
         exceptions (3 of 3), constrained, sdc
   electrical  every item passes; fails only on the pending row of run 30, which is now removed
   clocks      every item passes; the same, row removed
   OPEN  slack  35 of 42 items passed
         fail setup/func/SS: -0.033347 ns, rxv_tvalid to u_detector.u_context.gen_slot[0].u_slot.u_clock_gate.u_icg/ENA; 13 of 36300 endpoints miss, by 0.182 ns in all
         fail hold/func/SS: -0.004658 ns, chest_tdata[74] to u_chest_in.h_matrix[266]$_DFF_P_/D; 1 of 36298 endpoints miss
         fail hold/func/FF: -0.003516 ns, the same; 8 endpoints miss
         fail hold/shift/SS: -0.004449 ns, the same; 1 of 54308 endpoints miss
   OPEN  ir     1 of 2 items passed
         fail drop/VSS: 3.2037 % (at most 3), 22.4 mV at clkbuf_6_0_0_clk_regs (107.946, 15.12)

Shift mode now times 54,308 endpoints against 36,298 in func, since the registers behind the clock
gates are clocked there too. Its worst ``scan_en`` path reaches a clock gate's test enable 587 ps after
the port at SS, with +1,545 ps of setup slack; shift setup's worst is the reset ports' 1 ns bound, met.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30 (routed, before its ECO)
     - run 31 (ECO layout, whole run)
   * - setup at SS
     - -42.4 ps, 269 endpoints
     - -33.3 ps, 13 endpoints
   * - hold
     - -19.9 ps at SS
     - -4.7 ps at SS, -3.5 ps at FF
   * - clock pin slew, port skew
     - 65.4 ps on 42 pins; skew passes
     - pass
   * - slew
     - 404.3 ps on 33 pins
     - passes
   * - IR drop, VSS
     - 3.09%
     - 3.20%

Not done: the setup miss on the context gates, the stream input hold and the VSS drop are not traced
beyond what is written here; the three groups still running at landing are unread.
