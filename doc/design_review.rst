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
     - The flow's constraints leave ``scan_en`` free; sign-off's shift mode holds it at 1.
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
       reset only gates ready and valid outputs.
     - reset synchronizer structure (two flops with asynchronous clear, then a plain flop); bench runs
       with resets in mid-traffic; sign-off's reset crossing scheme in the first full pass
   * - R2-4
     - AXI4-Lite delays referred to the internal ``csr_clk`` can hide the clock latency from the ``clk``
       port to the gate, so input hold and output setup are judged optimistically.
     - serious
     - No change. The AXI4-Lite delays are set with ``at_mean_arrival csr_clk``, which after the tree
       refers them to a CSR register's clock pin, so they count from the CSR clock edge as it reaches
       the block's registers, the latency through the gate included, as every other port's budget does.
       ``-source_latency_included`` would drop the latency up to the gate and hand it to the outside.
     - OpenSTA trial of both forms; sign-off timing in the first full pass
