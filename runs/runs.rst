Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS SS, ps
     - TNS SS, ns
     - hold FF, ps
     - overflow
     - DRC
     - area, um2
   * - 01
     - ``edb44fe``
     - synthesis, four branches
     -
     -
     -
     -
     -
     - 46,344 (153,806 cells)
   * - 02
     - ``edb44fe``
     - placement, 308 x 237 um core
     - -1,417.6
     - -737.5
     - -7.1
     - not routed
     - not routed
     - 45,759 placed
   * - 03
     - ``9db993a``, ``ba9f2c9``
     - synthesis, two branches
     -
     -
     -
     -
     -
     - 45,359 and 45,928 (146,950 and 152,656 cells)
   * - 04
     - ``ba9f2c9``
     - placement, 380 x 292 um core, density 0.60
     - -1,011.9
     - -87.0
     - -5.1
     - not routed
     - not routed
     - 47,193 placed (157,467 cells)
   * - 05
     - ``4f42ad3``
     - placement of run 04 rebuilt and analysed; fence and repair trials stopped
     - -1,011.9
     - -87.0
     - -5.1
     - not routed
     - not routed
     - 47,193 placed (157,467 cells)
   * - 06
     - ``647ef11`` RTL, ``00f0d47`` flow
     - placement with the strips beside the macros blocked; stopped in full setup repair
     - -259.6 before repair, -109.8 when stopped
     - -38.2 before repair
     - not measured
     - not routed
     - not routed
     - 151,927 cells synthesized
   * - 07
     - ``04b6bfb``
     - placement with the normalization pre-scaled; stopped in setup repair, reverted
     - -286.5 before repair, -101.6 when stopped
     - -48.7 before repair
     - not measured
     - not routed
     - not routed
     - 159,474 cells synthesized (46,700 um2)
   * - 08
     - ``647ef11`` RTL, ``1e7ad73`` flow
     - placement with setup repair of the worst 5% of endpoints; stopped in repair
     - -259.6 before repair, -144.5 from iteration 370 on
     - -38.2 before repair, -31.9 when stopped
     - not measured
     - not routed
     - not routed
     - 151,927 cells synthesized
   * - 09
     - ``647ef11`` RTL, ``cb0a363`` flow
     - placement to the end of the stage
     - -259.6 before repair, -166.2 at the end
     - -38.2 before repair, -15.4 at the end
     - -4.5 before hold repair
     - not routed
     - not routed
     - 47,162 placed (151,927 cells synthesized)
   * - 10
     - run 09's placement, ``e45ed69`` clock tree stage
     - first full pass: scan, clock tree, routing, GDS, views, whole sign-off run (not finished when recorded)
     - -500.8 after the tree (reset paths), -195.3 otherwise; routed and extracted -461.9 (reset paths), -198.6 otherwise
     - -65.0 after the tree
     - -227.4 after hold repair (two-corner session), -40.2 with FF alone; routed -18.6 at SS
     - 0 at global route
     - 0 router violations, 0 antenna violations
     - 50,566 after the tree (180,245 instances)
   * - 11
     - RTL of ``7bec6f9``, ``cb0a363`` flow
     - placement, QR operand bypass, 5 threads
     - -121.8 before repair, -5.9 at the end
     - -28.5 before repair, -0.04 at the end
     - -4.4 before hold repair
     - not routed
     - not routed
     - 46,592 placed (149,510 cells synthesized)
   * - 12
     - ``e45ed69``
     - CI on a clean clone: synthesis and placement, 8 threads
     - -143.9 before repair, -4.8 at the end
     - -30.0 before repair, -0.04 at the end
     - -3.8 before hold repair
     - not routed
     - not routed
     - 46,590 placed (150,584 cells)
   * - 13
     - ``e45ed69``
     - scan and clock tree on run 12's placement, 4 threads
     - -229.8 after the tree, -66.5 after repair
     - -14.1 after repair
     - -207.8 after hold repair (two-corner session)
     - not routed
     - not routed
     - 49,835 after the tree, 44.9% of the core
   * - 14
     - ``4d872f0``
     - ``make signoff`` on a clean clone from run 12's placement, 10 threads: scan, clock tree, routing, GDS, views, whole sign-off run, own checks
     - -66.5 after the tree; routed and extracted -80.3 (func), TT and FF met
     - -14.1 after the tree; -18.6 routed and extracted
     - -207.8 after hold repair (two-corner session); routed and extracted -74.6 at FF, -20.4 at SS
     - 0 at global route
     - 0 router violations, 0 antenna violations; sign-off DRC passes on the 234 of 1,170 windows drawn, LVS passes
     - 49,837 after the tree and routed, 44.9% of the core
   * - 15
     - ``c999720`` (RTL freeze ``cc66e05``)
     - CI in a clean worktree (synthesis and placement, 8 threads), then scan and clock tree (4 threads), 375.3 x 288.63 um core
     - -103.8 before repair, -3.5 at the end of placement; -90.3 after the tree
     - -25.4 ps at the end of placement; -21.4 after the tree
     - -4.8 before hold repair; -204.1 after hold repair (two-corner session)
     - not routed
     - not routed
     - 46,556 placed (149,836 cells synthesized); 49,801 after the tree, 46.0% of the core
   * - 16
     - ``6b853ea`` (RTL freeze ``cc66e05``)
     - ``make signoff`` on a clean clone from an empty build folder, 10 threads: synthesis to routing, fill and GDS; stopped before the views and the whole sign-off run
     - -3.5 at the end of placement; -90.3 after the tree; routed: see run 16
     - -21.4 after the tree
     - -204.1 after hold repair (two-corner session)
     - 0 at global route (11.3%)
     - 0 router violations, 0 antenna violations
     - 49,801 after the tree and routed, 46.0% of the core
   * - 17
     - ``ceb8874`` (RTL freeze ``cc66e05``)
     - ``make signoff`` on a clean clone with run 16's build (stages taken by their content stamps): views, whole sign-off run with ``--record``, own checks; SIGNOFF OPEN
     - -89.9 routed and extracted (func); TT and FF met
     - -32.2 routed and extracted
     - -39.7 routed and extracted (-35.5 at SS)
     - 0 at global route (run 16)
     - 0 router violations (run 16); sign-off routing 0 rule violations, DRC passes on 228 of 1,140 windows, LVS passes
     - 49,801 after the tree and routed, 46.0% of the core; 170,727 cells
   * - 18
     - ``108fba1`` (ECO scripts)
     - ECO stages on a copy of run 16's routed database: repair, legalisation and global route of the changed nets; detailed route not ended
     - -45.0 after repair (session reading, placement estimates for changed nets)
     - -1.7 after repair (same reading)
     - -194.0 in the three-corner session (csr_clk latency mix; sign-off read -39.7 before the ECO)
     - 0 at the ECO's global route (0.67%)
     - not routed in detail
     - +0.9% cell area in repair; 6,360 cells added
   * - 19
     - working tree on ``6434494`` (trial scripts)
     - clock tree trials on run 16's scanned placement at SS, estimated wires: builder settings, leaf balancing, macro branches; shift-mode hold repair at FF on run 16's tree database
     - not timed for setup
     -
     - shift at FF: -38.0 before, +10.0 after repair (211 buffers, 85 endpoints)
     - not routed
     - not routed
     - registers 468 to 575 ps (mean 491.7) after balancing, 710 delay buffers; macros 480 to 499 ps
   * - 20
     - ``a7436da`` (RTL ``a7436da``)
     - synthesis to the hold stage on 8 threads, designed tree, hold one corner a session; routing on 10 threads stopped after its first iteration (43,775 violations)
     - -14.8 placed (ideal clocks); -79.3 after the tree; -71.6 after the hold stage (estimated)
     - -7.1 after the hold stage
     - -66.3 before repair, +8.7 after (func at FF); shift met at FF and SS; -14.2 at SS after setup repair
     - 0 at global route (11.3%)
     - not routed in detail
     - 46,613 placed; 49,619 after the hold stage, 46% of the core; 7,797 hold cells
   * - 21
     - ``6575480``
     - clock tree and hold stages again on run 20's placement, 10 threads, balancing read with the functional constraints
     - -76.7 after the tree; -73.0 after the hold stage (estimated)
     - -8.4 after the hold stage
     - see its record
     - not routed
     - not routed
     - see its record
   * - 22
     - ``6575480`` (layout), ``0a91e01`` (routing), ``49ef67a`` (ECO)
     - run 21's layout routed on 10 threads (0 violations, 2 h 57 min); ECO sessions and their global route; the ECO's detailed route stopped with DRT-1231 after 31 minutes
     - -72.9 routed and extracted; -21.4 after the ECO's setup session, +0.1 after its last session (session readings)
     - -12.2 routed; -0.09 and 0.0 after the ECO sessions
     - -28.6 routed, +5.0 after the ECO (FF); -30.0 routed and -18.6 after the ECO at SS
     - 0 at global route (11.3%); 0 at the ECO's (0.29%)
     - 0 router violations, 0 antenna
     - 49,625 routed, 46% of the core; 455 cells added by the ECO
   * - 23
     - working tree on ``0a91e01`` (trial scripts)
     - clock tree and hold stages on run 21's scanned placement, 4 threads: clock gates moved onto the registers' tree, scan flops free to resize
     - -59.5 after the tree; -49.1 after the hold stage in its own reading, -28.9 register to register read with the clock wires (run 21: -73.0); chest gate enables -42.6
     - -5.0 after the hold stage
     - -64.6 before repair, +8.3 after (func at FF); +0.7 at SS after setup repair
     - not routed
     - not routed
     - 178,316 cells after the hold stage
   * - 24
     - working tree on ``0a91e01`` (trial settings)
     - synthesis with ABC's target at 800 ps, and with Booth multipliers; the Booth netlist placed and through the tree stage
     - -21.0 placed (Booth, ideal clocks); -149.8 after the tree (rxv slot gate enables)
     - -0.3 placed; -7.0 after the tree
     - not run
     - not routed
     - not routed
     - 46,051 synthesized (Booth; run 20: 45,641); 46,651 placed
   * - 25
     - ``49ef67a``
     - clock tree and hold stages of the committed gates on the registers' tree, on run 20's placement, 4 threads
     - -51.2 after the tree; -53.9 after the hold stage; -36.5 register to register and -53.9 on the chest gate enables, read with the clock wires
     - -11.1 after the tree; -5.2 after the hold stage
     - -68.7 before repair, +8.1 after (func at FF); +9.4 at SS
     - not routed
     - not routed
     - 178,239 cells after the hold stage
   * - 26
     - ``71fefa7``
     - scan, clock tree and hold stages on run 20's placement, 4 threads: small gated groups on one buffer, scan enable tree with a third level
     - -29.5 after the tree; -20.5 after the hold stage (register to register), chest gate enables -20.3, rxv slot enables -18.4
     - -4.5 after the tree; -1.1 after the hold stage
     - -67.1 before repair, +8.6 after (func at FF); -5.0 at SS
     - not routed
     - not routed
     - 49,496 after the hold stage, 46% of the core; 177,684 cells
   * - 27
     - ``71fefa7`` (layout), ``c52fb2e`` (ECO steps tried on run 22)
     - run 26's layout routed on 10 threads (0 violations, 2 h 43 min, 39.1 GB); ECO steps tried on run 22's routed layout; the ECO on run 27 lost with the build folder
     - not read after routing; on run 22's layout the ECO's steps read -3.4 afresh after legalisation (-72.9 routed)
     - not read
     - not read after routing; -7.4 at FF on run 22's layout after the ECO's steps, read afresh
     - 0 at global route (11.3%)
     - 0 router violations, 0 antenna
     - 49,496 routed, 46% of the core
   * - 28
     - ``a58285a`` (hold stage), ``487795d`` (ECO), ``71fefa7`` (earlier stages)
     - the whole flow from an empty build folder on 10 threads: hold with SS and FF loaded together, routing (0 violations, 68 min), the ECO's nine sessions and its route (443 violations left after a retry)
     - -19.5 after the hold stage (estimated); -59.1 routed and extracted; -7.3 after the ECO (flow's extraction)
     - -1.13 after the hold stage; -3.22 routed; -0.025 after the ECO
     - +10.0 after the hold stage; -30.2 routed; +1.4 after the ECO
     - 0 at global route (11.3%); 0 at the ECO's (0.24%)
     - routing 0, antenna 0; ECO route 443
     - 49,502 routed, 46% of the core; 6,867 hold cells; 201 cells added by the ECO
   * - 29
     - ``726edfb`` (ECO), run 28's stages to routing
     - the ECO anew on run 28's routed layout with a clock slew step, clock delays for the last setup misses and port hold in shift at three corners; its route (0 violations after one fresh-session retry); the whole ``make signoff``: SIGNOFF FAIL (ir failed; slack and clocks open)
     - -3.4 in the ECO's last session; -18.0 in sign-off (14 chest gate enables)
     - -0.130 in sign-off
     - +5.0 in the ECO's last session; -7.8 in sign-off (the chest window, func)
     - 0 at the ECO's global route (0.30%)
     - ECO route 0, antenna 0; sign-off DRC passes
     - 49,543 routed, 46% of the core; 284 cells added by the ECO
   * - 30
     - ``6f5fd66`` (tree, ECO), run 28's stages to scan; trial E at ``6e15e8c``, trial F at the commit of its record
     - the chest window's gated groups cut in the tree stage among copies of their gates; tree, hold and routing (0 violations, 0 antenna); the ECO's sessions (-79.1 ps after buffering a gate feed net; its route stopped); sign-off's slack, clocks, electrical and ir groups on the routed layout before any ECO: SIGNOFF FAIL (electrical); trials E and F of the next tree to the hold stage
     - -42.4 in sign-off on the routed layout; -79.1 in the ECO's last session
     - -3.17 in sign-off on the routed layout
     - -19.8 in sign-off on the routed layout (-19.9 at SS)
     - not read
     - router 0, antenna 0
     - 49,665 routed, 46% of the core
   * - 31
     - ``57a2a54``
     - whole sign-off on the ECO layout of the repaired RTL (routing, levels, goals, faults and record groups unread at landing)
     - -33.3
     - -0.18
     - -3.5 (-4.7 at SS)
     - 0 (global route)
     - router 0, ECO route 0, antenna 0; sign-off DRC passes
     - 49,415 routed, 46% of the core
   * - 32
     - ``8696575``
     - second ECO round, top straps and threshold voltage swaps on run 31's layout; whole sign-off: every item passes, slack and ir fail only on stale pending rows
     - +6.0
     - 0
     - +4.7
     - 0 (global route)
     - second round's route 0, antenna 0; sign-off DRC and routing pass
     - 49,445, 46% of the core
