Design review
=============

The plan was reviewed against the requirements before any design work, in three passes: ordinary
operation; limits, errors and mode changes; budgets. A second review of the plan added the cases R2-1 to
R2-4. Each row gives the failing case, its severity, the fix that the specification now carries (or the
reason for none) and the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 4096-QAM point 41 arrives as 41/sqrt(2730) = 0.785 after 1/r_ii. No power-of-two grid maps it back
       to 41, so slices and candidate lists are wrong even without noise.
     - serious
     - The rotated vector is multiplied once per tone by 1/K from a seven-entry table, and K squared is
       folded into the LLR scale.
     - model test of noiseless tones for all constellations; bench run ``constellations``
   * - DR-2
     - Packet n brings a channel but no data. Pairing by ``rxv_tlast`` alone detects packet n+1 with
       channel n, and every later packet stays one channel behind.
     - serious
     - A 4-bit tag and a first-beat flag in ``tuser`` on all three streams; a newer rxv tag ends the held
       packet and an older one is dropped.
     - bench run with a channel without data followed by a normal packet
   * - DR-3
     - A core reset at chest beat 2,000 restarts the count, so the rest of that channel becomes the next
       channel's first half. An early ``chest_tlast`` does the same.
     - serious
     - ``chest_tlast`` ends a channel, a short channel is failed and its packet dropped, a long one is cut
       at 3,984 beats, and after a core reset chest beats are dropped until a first beat.
     - bench run with a core reset mid-channel, an early and a missing ``chest_tlast``
   * - DR-4
     - A CSR reset between packets lets the next first beat latch the register defaults, or half-written
       settings, without any flag.
     - serious
     - Settings carry their tag and an armed bit; a first beat waits for armed settings of its tag;
       latching and a CSR reset clear the bit.
     - bench run with a CSR reset between packets and late settings
   * - DR-5
     - A beat accepted late in one frame and an early context in the next let two beats in 4 cycles apart,
       or back to back after an LLR stall, overrunning a pipeline built for one tone per 8 cycles.
     - serious
     - Beats are accepted only in the frame's issue cycle, at least 8 cycles apart.
     - bench check of the spacing of accepted beats; LLR back-pressure run
   * - DR-6
     - An outline sized from the synthesized area lands at 48 to 49.6% utilization once scan, taps, repair
       and the tree are in, and the outline cannot change after freeze.
     - serious
     - The outline is sized from the placed area after clock tree and hold repair in the first full pass
       and checked before freeze.
     - first full pass: utilization of the routed design
   * - DR-7
     - Ready and valid flops with synchronous reset stay high for up to a cycle after a reset asserts, so a
       transfer completes into logic that is resetting.
     - minor
     - Ready and valid outputs are gated by the asynchronously asserted reset.
     - bench check with a reset asserted between clock edges while valid is high
   * - DR-8
     - A one-cycle core event at a fixed odd phase always falls between ``csr_clk`` edges and is never
       recorded.
     - minor
     - Sticky flags and counters on the core side, read and cleared from the CSR side.
     - bench run with framing errors at both ``csr_clk`` phases
   * - DR-9
     - With SE held at 1 in the flow's shift constraints, OpenSTA passes no edge through the clock gates,
       so gated and CSR registers get no shift hold repair and fail only at sign-off.
     - minor
     - The flow's constraints leave ``scan_en`` free. Sign-off's shift mode holds only ``test_mode`` at 1
       and leaves ``scan_en`` free as well, so its paths are timed for setup and hold at the shift clock.
     - first full pass: sign-off in shift mode at FF
   * - DR-10
     - "Each macro carries whole fields" cannot hold, because a 39-bit word has room for three 11- or
       12-bit fields at most.
     - minor
     - A field may straddle the two words of one macro but never two macros.
     - specification's bit map; model round trip; bench
   * - DR-11
     - The write slot rate was given both as 2 per 16 cycles and as 2 per 8, so a port schedule test could
       not tell which.
     - minor
     - One frame: slots 0 and 1 read, slots 4 and 5 write.
     - RTL assertion on the port schedule, run in every bench run
   * - DR-12
     - The pin count of a channel counted supply pins; each macro has 92 signal pins.
     - minor
     - 184 signal pins a channel and about 520 hold buffers on its 104 inputs, counted in the cell budget
       that sets the branch count.
     - trial netlist: placed cell count
   * - DR-13
     - The SRAM clock pins sit 165 um up the channel, and a stub from a register leaf has 105 to 170 ps of
       slew against the 60 ps limit.
     - minor
     - One clock buffer at the top of each channel drives both facing clock pins; its latency enters the
       SRAM budgets.
     - first full pass: sign-off clock checks
   * - R2-1
     - The estimator restarts after 2,000 beats of channel 5 without ``tlast``. Channel 5 stays LOADING,
       channel 6 waits for packet 5 to end, and packet 5 waits for a tone that is never written, so both
       streams stall until a core reset.
     - serious
     - A first beat that arrives while a channel is loading ends the held channel as failed. That packet's
       vectors are dropped until its ``tlast`` or a newer tag, and then the new channel is accepted.
     - bench run ``abort``
   * - R2-2
     - Settings armed for tag 5 are never released when packet 5 has no vectors, so software that waits
       for ``ARM`` to read 0 waits forever, and so does rxv.
     - serious
     - ``ARM`` is also cleared when the packet with the armed tag ends before it starts, or when a waiting
       first beat is newer than the armed tag. Software writes settings only while ``ARM`` reads 0 and may
       clear ``ARM`` itself.
     - bench run ``armed``
   * - R2-3
     - An asynchronously asserted CSR reset reaches synchronous-reset flops through a skewed tree, so for a
       cycle the core can see tag 5 armed with the default constellation. RTL simulation and STA both miss
       it.
     - serious
     - Internal flops take a reset whose assertion is also synchronized to their clock; the asynchronous
       reset only gates ready and valid outputs. The internal handshakes first took the synchronizer's
       second flop, which is cleared asynchronously and falls between edges. They are now formed from
       registered state and the plain third flop alone, and the two cleared flops drive only that flop.
     - reset synchronizer structure (two flops with asynchronous clear, then a plain flop); bench runs
       with resets in mid-traffic; sign-off's reset crossing scheme in the first full pass;
       ``make async-reset-cone`` on the synthesized netlist (no register outside the synchronizers and
       no clock gate enable depends on a cleared flop)
   * - R2-4
     - AXI4-Lite delays referred to the internal ``csr_clk`` can hide the clock latency from the ``clk``
       port to the gate, so input hold and output setup are judged optimistically.
     - serious
     - No change. The AXI4-Lite delays are set with ``at_mean_arrival csr_clk``, which after the tree
       refers them to a CSR register's clock pin, so they count from the CSR clock edge as it reaches
       the block's registers, the latency through the gate included, as every other port's budget does.
       ``-source_latency_included`` would drop the latency up to the gate and hand it to the outside.
     - OpenSTA trial of both forms; sign-off timing in the first full pass

Closure
-------

The first whole sign-off run (run 17) ended open on slack, electrical, clocks and rtl. Each class was
traced to its cause before any fix, and the closure plan was reviewed once more against the
requirements, the specification and the run records, by reading; its findings are CR-1 to CR-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - Port registers 421 to 511 ps against a mean of 476 ps at SS (86 of 890 beyond 50 ps); register
       spread 122 ps; the macros' clock pins 148 ps after the mean, hung from a register leaf after the
       tree was built.
     - serious
     - The tree of the specification's clock tree section: early leaves delayed to the mean, and each
       channel's macros on a branch tapped where their pins land on the mean.
     - runs 19 and 20 (run 20, estimated at SS: registers 531 to 617 ps, port registers -19 to +29 ps
       from the mean, SRAM pins -5 to +18 ps); ``scripts/clock_report.tcl`` on the routed layout
   * - C-2
     - The clock tree stage repaired FF hold with SS loaded, so csr_clk carried the slow latency at FF
       and the repair inserted 15,211 buffers, stopping at -204 ps on misses that sign-off does not see.
     - serious
     - A hold stage of its own, in which csr_clk's hold paths are repaired one corner a session, so
       that csr_clk takes each corner's own latency; the other hold paths are repaired with SS and FF
       loaded together (C-8).
     - run 20: 7,797 hold cells against 15,211 (5,502 on scan links, 2,291 functional, 4 on ports); run
       28 (hold stage with both corners loaded)
   * - C-3
     - ``scan_in`` to the CSR block's scan inputs missed hold by 35.5 to 39.7 ps in both modes; the flow
       never timed the shift mode.
     - serious
     - Shift-mode hold repair at FF and SS in the hold stage. With ``scan_en`` free in the shift
       constraints, the registers behind the clock gates are timed in that mode too.
     - run 19 (85 endpoints, -38.0 to +10.0 ps at FF); run 20 (shift met at FF and SS before repair)
   * - C-4
     - The clock gates' test enables hung off ``scan_en`` on a string of placement buffers, one BUFx2
       across 110 um (579 ps at SS); two placement buffers drove 85 and 108 loads (446 ps).
     - medium
     - Every gate's SE joins the scan enable tree's leaves, whose buffers take 32 loads at most; the
       flow's repair works to a fanout limit of 32.
     - run 20 (86 gate enables on the tree, 6 placement buffers removed); run 22 routed: the tree's
       second level drove about 40 leaves, whose inputs saw 393 ps at SS, so it now has 30 um squares
       and a third level (run 26); sign-off electrical on the routed layout
   * - C-5
     - The chest input's column gates each clocked 96 flops and sat about 215 ps ahead of them, so the
       enable from ``chest_tvalid`` missed setup at SS by 59 ps.
     - medium
     - Four gates a column, each for 24 flops.
     - run 20 (no gate enable among the worst 100 setup paths after the hold stage)
   * - C-6
     - Register comparison with the RTL: 5,228 registers and 91 macro inputs unpaired, because synthesis
       reshaped the unpacked arrays before mapping them, and removed flops that always hold 1.
     - serious
     - Arrays mapped to flops right after the frontend; the constant bit 0 of the slices' real levels is
       no longer registered, with an assertion where it is formed.
     - sign-off rtl on the new netlist; bench bit-exactness
   * - C-7
     - The clock gates hung on a tree of their own beside the registers' tree, so a path from an ungated
       register into a gated group shared almost none of its clock path and lost about 55 ps to the
       5% derates on the rest (run 20).
     - serious
     - Each gate moves onto the registers' tree net near it, through one feed a net and BUFx2 strings
       that keep its own arrival; the gates' tree is removed.
     - run 23 (worst register-to-register path -73.0 to -28.9 ps at SS after the hold stage, estimated);
       run 26 (-20.5 ps)
   * - C-8
     - Hold repair keeps setup only at the corners that its session loads. At FF alone it put a delay
       cell of 120 ps at SS on a branch distance path, and setup at SS went from -24.8 to -87.9 ps;
       the setup repair at SS after it undid hold at FF (run 22 routed: -28.6 ps at FF after the hold
       stage).
     - serious
     - The hold stage and the ECO repair hold with SS and FF loaded together, csr_clk's hold paths left
       out there and repaired one corner a session; setup is repaired before the last hold repair.
     - run 27 (ECO steps on run 22's routed layout: setup at SS kept at -20.2 ps through the hold
       steps); run 28 (hold stage: setup at SS kept at -29.5 ps through the functional hold repair,
       hold met at SS and FF at the stage's end)
   * - C-9
     - The ECO route's retry after DRT-1231 ran the router again in the same session, on a database
       that held the stopped attempt's partial work; the second attempt ended with 443 violations
       that no iteration repaired, and neither routing stage failed on violations left.
     - serious
     - Both routing stages fail on any violation in the router's report, or on a missing report; each
       retry is a new session from the ECO's legalised database, with the stopped nets routed again.
     - run 28 (the check fails on its ECO report, 443, and on a missing report, and passes on its
       routing report); the ECO route of the new scripts has not run
   * - C-10
     - Clock pin slew at TT of 116.2 ps against sign-off's 60 ps for ASAP7 on 244 of 17,874 clock pins, worst on the
       chest window's registers (run 28's ECO layout; run 17 read 41.1 ps).
     - serious
     - Traced in run 29: every pin over 60 ps lay on the chest window's 16 gated groups, 24 or 25
       registers each on one BUFx12, spread over 54 to 73 by 41 to 44 um. Run 29's ECO cut those nets
       with a BUFx8 level, which made C-12. Since run 30 the tree stage cuts such a group into parts of
       at most 60 um and 8 registers, each driven by its own copy of the gate (an ICGx4) with no buffer between, and
       the ECO has no clock step.
     - run 29 (whole sign-off run: clocks slew items pass at TT in both modes); run 30 (sign-off clocks
       on the routed layout before its ECO: 65.4 ps at TT on 42 pins, four parts of 12 or 13 registers;
       parts of 6 to 8 read at most 52.0 ps, so a part now holds at most 8; not yet routed)
   * - C-11
     - Hold in shift at FF misses by 5.9 ps on 8 paths from ``s_axil_araddr`` into the CSR block's read
       data, which the ECO's shift session at FF read at +5.2 ps (run 28).
     - medium
     - Traced in run 32. The reference register is not the cause: a session with SS and FF loaded on
       run 31's ECO layout and its own extraction read ``chest_tdata[74]`` at -4.6 ps at SS, as
       sign-off did (-4.7 ps). The ECO's detailed route moves wires beside the cells that it adds, and
       the ECO's sessions read every net they did not change with the routing stage's extraction: the
       port net of ``chest_tdata[74]``, which no session changed, went from 15.8 to 10.9 fF, and the
       same path read +12.5 ps in the ECO's last session. A second ECO round now reads the routed ECO
       layout with its own extraction and repairs what is left; its first session read exactly
       sign-off's -33.3 ps setup and -4.7 ps hold.
     - runs 28 and 29 (sign-off slack group); run 32 (analysis sessions on run 31's ECO layout, the
       second round's first session)
   * - C-12
     - Run 29's ECO cut the chest window's 16 gated-group nets with a BUFx8 level below the group
       buffer. That level put the window's registers about 25 ps later at FF (group buffer 302.5 ps,
       BUFx8 327.5 ps, register 335.2 ps at FF), so the hold paths from ``chest_tdata`` into them
       missed by up to 7.8 ps at FF in func (28 endpoints) and 7.7 ps in shift (32), and a scan link
       into ``h_matrix[78]`` by 2.5 ps at TT. The chest gates' enables from ``chest_tvalid`` missed
       setup by 18.0 ps at SS (14 endpoints). The same level took port skew at SS to 57.3 ps against
       50 (18 of 892 port registers, ``h_matrix[13]`` at 550.8 ps against a mean of 493.5 ps).
     - serious
     - The cut is in the tree stage (C-10) and the ECO's clock step is gone. The enables' setup loss was
       traced in run 30: the ECO's shift step, whose 5 ns period shows no setup, put a 69 ps hold buffer
       (``hold50437``) on ``chest_tvalid``, ahead of all 16 enables. That step's repair of port paths now
       leaves the stream inputs out; the functional steps repair their hold with SS loaded.
     - run 30 (tree stage: port registers within 20.4 ps of the mean at SS, estimated, and no gate
       enable among the stage's worst paths); a whole sign-off run on the new tree is still to come
   * - C-13
     - Run 30's tree hung every gate of a tree net on one BUFx8 feed: up to 36 loads, 26 of them across
       136 by 102 um on ``gate_feed_net_10``, whose loads read 404 ps of slew at SS against 320 on the
       routed layout. The ECO's slew split then buffered that clock net and upsized its feed, and the
       next session read -108.6 ps of hold at SS between two gated parts of the chest window; the ECO
       ended at -79.1 ps setup at SS after 1,323 hold cells.
     - serious
     - A feed serves the gates within 40 um of its first, eight at most, and the ECO's slew split leaves
       clock nets alone (``6e15e8c``). Trial E (tree and hold stages, not routed): gates within 12 ps of
       their own arrival, 766 fewer hold cells, but the SRAM pins 18 to 46 ps after the mean, which is
       to be read before routing.
     - run 30 (sign-off electrical on the routed layout, before the ECO; trial E at the tree and hold
       stages)
   * - C-14
     - The QR engine kept its tones in flight across a change of the held channel, and the tone store
       told them apart by tag alone. When several channels change within the engine's 124 cycles, a
       channel that carries the tag of an earlier channel still in the engine takes that channel's late
       tones as its own.
     - serious
     - On a start or release of the held channel the QR engine drops every tone in its slots, and the
       tone store empties its buffer and scoreboard. The interface keeps the rule against reusing the tag
       just released, because a packet's first beat that arrives before its channel starts is then dropped
       as ``RXV_STALE``.
     - bench test ``tag_reuse`` (one, two and three one-beat channels between two channels tagged 12),
       which failed on the engine without the flush
   * - C-15
     - The functional constraints held ``scan_en`` at 0 and the shift constraints at 1, so no sign-off
       mode timed its paths to the SE pins, the clock gates' test enables and the ``scan_out`` gates,
       although the specification said that shift timed them.
     - medium
     - The shift constraints hold only ``test_mode``, and ``scan_en`` is timed for setup and hold at the
       shift clock. Its port-to-port path to ``scan_out`` gets two cycles, which the scan shift simulation
       asserts (``scan_en`` high a whole cycle before the first compare).
     - ``report_checks -from scan_en`` in the shift mode; run 31's sign-off slack in the shift mode
   * - C-16
     - Placement put each input's own buffer beside the logic that it feeds, up to 127 um from its pin
       on the south edge, so the constraints' BUFx2 drives the whole wire. ``rxv_tvalid`` took 83.8 ps
       at SS into 20.3 fF, and the context slots' clock gate enables behind it, whose clock pins come
       about 216 ps before the registers' mean, missed setup by 33.3 ps (run 31).
     - serious
     - The second ECO round moves the buffer of each input whose worst setup path misses 10 ps to its
       pin, where it drives the wire itself (an analysis session with the wire's 17 fF on the moved
       buffer read +46.7 ps). The placement stage still places input buffers freely.
     - run 32 (second round's sessions; sign-off slack group)
   * - C-17
     - The static drop on VSS reached 3.20% against 3% (run 31), spread smoothly over the south half of
       the die and highest 31 um south of the nearest VSS bump row, and VDD read 2.67%: the 25 um M8 and
       M9 mesh, 1.6 um wide, sets most of the drop, not a rail.
     - serious
     - The second ECO round adds a VSS and VDD pair midway between the grid stage's own on M8 and M9
       (the kit allows 2 um at most), with the grid's via arrays at every new crossing, and the new M9
       straps join the supply pins so that the abstract obstructs them. Sign-off's ir group on a trial
       copy of run 31's ECO layout read VSS 1.43% and VDD 1.11%. The grid stage itself still lays the
       25 um mesh.
     - run 32 (sign-off ir on the trial copy and on the second round's layout)
   * - CR-1
     - The ECO loaded SS, TT and FF in one session, so its hold repair read -194 ps at FF where sign-off
       read -39.7 ps, found 5,249 endpoints against at most 739, and stopped after 975 buffers.
     - serious
     - The ECO never loads TT beside another corner, and repairs csr_clk's hold paths one corner a
       session; the other hold paths are repaired with SS and FF loaded together (C-8); a net that an
       earlier session changed is left out of the SPEF and keeps its estimate.
     - run 19: the ECO's sessions on run 16's routed database read -89.9 ps setup and -35.5 ps hold at
       SS, and -39.7 ps hold at FF, sign-off's own figures of run 17; run 27 (the nine steps tried on
       run 22's routed layout)
   * - CR-2
     - A two-stage multiplier bank moves its uses into the next tone's slots, an R read after stage 24
       outlives the context slot, and one more QR cycle breaks the lanes' spacing of 4 modulo 16.
     - serious
     - Re-pipelining only into stages that set operands up a cycle early, or with the schedule solved
       again and written into the specification. Not done: after the clock changes of runs 23 and 26
       the worst register-to-register path stands at -20.5 ps at SS, estimated after the hold stage, and
       the ECO closed run 22's -72.9 ps in its session readings.
     - schedule assertions, sustained workload run, model agreement, once a path is re-pipelined
   * - CR-3
     - ``m3[0] = bank_rb[0]`` varies by tone; synthesis drops branch 1's copy only by merging it with
       branch 0's. Tying it to 1 changes the LLRs.
     - medium
     - Only bits that the model proves constant are removed, each with an assertion; merged registers are
       left to the check.
     - sign-off rtl; bench bit-exactness
   * - CR-4
     - A clock gate above its own subtree is clocked well ahead of its registers, so an enable from a
       port (``chest_tvalid``) misses setup however well the registers are balanced.
     - medium
     - C-5; every other gate's enable is read after the tree. Gated groups of up to 32 registers hang on
       one buffer beside the gate, which clocks the gate 11 to 25 ps later.
     - run 20 (no gate enable among the worst 100 setup paths after the hold stage); run 25 (chest
       enables -53.9 ps once the gates moved to the registers' tree); run 26 (chest -20.3 ps, rxv slots
       -18.4 ps, estimated after the hold stage)
   * - CR-5
     - Cutting about 12,000 hold buffers takes the routed utilization of the frozen outline from 46.0%
       to about 45.2%.
     - medium
     - 46% is the sizing point of the outline fixed at RTL freeze; nothing is added to restore it, the
       floorplan check keeps its 47% upper bound, and the README states the routed figure.
     - floorplan check on the closing run
