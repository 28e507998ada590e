Run 10: first full pass, on run 09's placement
==============================================

Run 09's placed database (RTL of ``647ef11``, flow of ``cb0a363``) taken through scan, the clock tree,
routing, fill and GDS, with the clock tree stage's setup repair bounded at 500 iterations as in
``e45ed69``. The constraints are those of ``cb0a363``, before the reset assertion paths were declared
false, so those paths lead the setup figures below. The stages ran with 8 threads (scan, clock tree)
and 10 threads (routing).

Scan
----

.. code-block:: text

   Scan flops: 17870; registers left out: 4
   Chain 0: 1117 flops ... Chain 14: 1116 flops, Chain 15: 1116 flops
   scan: 114.92 s, 1743032 kB

The four registers left out are the first stages of the two reset synchronizers, which have an
asynchronous clear and no scan twin.

Clock tree
----------

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"   Sinks 12142   Leaf buffers 1411
   Channel 0: ...gen_sram[0]... and ...gen_sram[1]... on clknet_leaf_345_clk_regs, 12.2 um from ...
   Channel 3: ...gen_sram[6]... and ...gen_sram[7]... on clknet_leaf_349_clk_regs, 178.9 um from ...
   [INFO RSZ-0094] Found 1515 endpoints with setup violations.
          0* | ... | -549.881 |   -81459.0 | ... |   1515 | s_axil_awready
      final | ... 1905 resized ... | -500.763 |   -71976.8 | ... |   1412 | s_axil_awready
   [INFO RSZ-0046] Found 8976 endpoints with hold violations.
      final |       0 |   17397 |            0 |    +2.6% | -227.379 | -7442.324 | u_csr.write_address_held$_SDFF_PP0_/SI
   SS setup: worst slack -500.8 ps, total negative slack -65003.1 ps
   FF hold: worst slack -227.4 ps, total negative slack -7156.4 ps
   Design area 50566 um^2 46% utilization.
   cts: 706.65 s, 3348936 kB

.. list-table::
   :header-rows: 1

   * - after the clock tree and repair
     - figure
   * - setup at SS, reset port to AXI4-Lite outputs
     - -500.8 ps (five paths, false in the head's constraints)
   * - setup at SS, worst other path
     - -195.3 ps, ``u_qr.update_q_im`` to a lane's update product
   * - hold at FF in the two-corner session
     - -227.4 ps, total -7.2 ns
   * - hold at FF with FF alone loaded
     - -40.2 ps on SRAM write data, -23.6 ps on CSR scan inputs, total -1.6 ns
   * - clock latency at SS
     - 497 ps at the earliest register, 825 ps at the latest SRAM clock pin (setup skew 320 ps)
   * - hold buffers
     - 17,397 (6,006 end on a scan input, 325 on an SRAM pin, the rest on data and logic inputs)
   * - cells, area
     - 180,245 instances, 50,566 um2 with the macros, 46% of the core

The AXI4-Lite reset paths are ready and valid falling with ``csr_rst_n``. Their output budget now
counts from the CSR clock's latency, which moved them from -40 to -550 ps, and the setup repair spent
its iterations on them. The head declares them false (run 09).

The hold figures of the stage are read with SS and FF loaded in one session, where the CSR clock takes
the slow latency up to its gate at FF too. With FF alone the CSR scan inputs miss by 23.6 ps, not 227.4,
so the stage repaired hold misses on the CSR side that do not exist and gave up on the largest of them.
Most of the 6,006 scan-input hold buffers sit on chain links between different clock leaves: the chains
are ordered by location before the tree exists.

The channel buffers hang on the register leaf nearest to each channel's clock pins, up to 179 um away,
so the SRAMs are clocked up to 300 ps after the registers at SS, which the SRAM write paths use and the
SRAM inputs pay for with hold buffers. A trial moved each channel buffer up the tree to the net whose
arrival plus the branch delay came nearest the registers' mean (SRAM clocks 491 to 564 ps against a mean
of 503 ps at SS). On the same scan database, with the head's constraints, that gave -252.4 ps and
-100.3 ns at SS after repair, and -217.6 ps and -16.8 ns of hold at FF with 16,256 hold buffers, worse
than the leaf scheme, so it was not kept.

Routing, fill and GDS
---------------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2305318        531475           23.05%             0 /  0 /  0
   M3             3001926        627073           20.89%             0 /  0 /  0
   M4             2307080        325384           14.10%             0 /  0 /  0
   M5             2464538         67546            2.74%             0 /  0 /  0
   M6             1851406         65750            3.55%             0 /  0 /  0
   M7             1875516          1484            0.08%             0 /  0 /  0
   Total         13805784       1618712           11.72%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 46495.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 6123.       (1)
   [INFO DRT-0199]   Number of violations = 4115.       (2)
   [INFO DRT-0199]   Number of violations = 101.        (3)
   [INFO DRT-0199]   Number of violations = 3.          (4)
   [INFO DRT-0199]   Number of violations = 0.          (5)
   [INFO DRT-0267] cpu time = 26:10:56, elapsed time = 02:52:47, memory = 34686.14 (MB), peak = 39089.68 (MB)
   Total wire length = 941410 um.
   Total number of vias = 1746150.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 50566 um^2 46% utilization.
   route: 11506.36 s, 40027828 kB

Global routing left no overflow with 11.7% of the resources used, so detailed routing was started at
once. It took 2 h 53 min on 10 threads and 39 GB at its peak, most of it in the first two iterations
(55 and 63 minutes), and ended with no violation. The whole stage, with fill, the views and the GDS
stream, took 3 h 12 min. The routed picture is ``runs/figures/route-run10.png``.

At this size the detailed route needs most of the machine's memory, so nothing else of size can run
beside it. The next pass should start routing early in a session.

Views
-----

``flow/scripts/views.tcl``, one session a corner, wrote the GDS, the abstract LEF, Liberty at SS, TT
and FF (without the input driving cell), the netlist, the SPEF (OpenRCX with the platform's rules), the
SDC and the pin order, in about 15 minutes.

Whole sign-off run
------------------

``signoff run signoff/banian_msd.toml -j 12`` in the checkout of the pass (``cb0a363`` with the clock
tree stage of ``e45ed69``), so with that commit's constraints and pending rows. It had not finished
when this record was written, an hour in; these groups had reported:

.. code-block:: text

   PASS  lock, size, design, bench, coverage, mutants
   FAIL  antenna      0 of 1 items passed   fail pending/*: nothing fails under the pending row banian_msd:antenna
   FAIL  equiv        6 of 7 items passed   fail pending/*: nothing fails under the pending row banian_msd:equiv
   FAIL  lvs          7 of 8 items passed   fail pending/*: nothing fails under the pending row banian_msd:lvs
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   FAIL  drc          3 of 4 items passed   fail pending/*: nothing fails under the pending row banian_msd:drc
         note: the deck ran on 234 of the die's 1170 windows; --seed draws others
         note: 122313 markers lie in 18 rules that stock blocks break too, and are not judged
   gatesim: fail final/test=workload ... fails from seed1, seed2, seed3, ones: BENCH FAIL: 20 mismatches
            in workload, stopped, after: [cycle 6] MISMATCH: scan_out 5cad in functional mode (every run)
   design: fail constant_output (s_axil_bresp[0], s_axil_rresp[0]) and unread_input (18 inputs,
           s_axil_wdata[16] and up), reported under their pending rows

Three groups are open under their pending rows:

.. code-block:: text

   OPEN  ir           error run: the workload test=workload fails on the final netlist: ...
                      MISMATCH: scan_out ffff in functional mode
   OPEN  rtl          fail registers: 4274 of 15877 registers' next states differ from the RTL:
                      u_qr.column_re[1][100], u_qr.column_re[1][101], ... and 4269 more
                      fail macros: 91 of 424 macro inputs differ from the RTL:
                      u_tone_store.gen_sram[7].u_sram.u_ram/addr_in[0], ... and 86 more
   OPEN  crossings    fail reset/rst_n: rst_n reaches u_chest_in.gen_column[0].u_clock_gate.u_icg.ENA,
                      which is no flip-flop, ... and 87 more
   OPEN  structure    fail constant_output: s_axil_bresp[0], s_axil_rresp[0]
                      fail unread_input: 18 unread inputs, s_axil_wdata[16] and up

The IR drop analysis needs the workload's activity from the gate-level run, which stops on
``scan_out`` (above). The register comparison finds the next state of 4,274 registers and 91 SRAM inputs
different from the RTL, while the equivalence check of the outputs passes; this has not been traced
yet, and the QR engine's working columns lead the list. The reset crossing finds the core reset
reaching 90 clock gate enables: ready outputs are gated by the asynchronously asserted reset (DR-7),
and the units' gate enables are formed from those readies, so a reset can change an enable between
edges. That needs an RTL change (enables from the synchronized reset). The two structure items are
AXI4-Lite bits that the register map never uses; the head lists them under ``[[allow]]`` with that
reason.

Antenna, equivalence, LVS, DRC (on the 234 windows that the deck drew) and the power grid check (which
reported later, 7 of 8 items) pass on the routed design and fail only because their pending rows are
still in place; the head drops those rows. Power and IR drop
stop, like the gate-level simulation, on ``scan_out`` in the workload run. Equivalence compared the routed netlist with the RTL with
``scan_en`` and ``test_mode`` at 0 and leaves the scan outputs out.

Gate-level simulation fails every run in its sixth cycle: the routed netlist drives ``scan_out`` from
the last flop of each chain, so it toggles in functional mode, where the interface and the testbench
want it at 0. The scan stage now gates each ``scan_out`` with ``scan_en`` (``3bd50b1``), checked at the
scan stage on run 12's placement (all 16 chains traced and shifted), not yet in a full pass. Because
every run stops there, the gate-level simulation says nothing else about this netlist.

Timing with extracted parasitics, from the run's reports (all but shift at TT had finished):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - -461.9 ps on the reset port paths to the AXI4-Lite outputs; -198.6 ps otherwise
       (``u_qr.update_q_im`` to a lane's update product)
     - -18.6 ps
   * - func, TT
     - met outside the reset port paths (worst +89.3 ps, ``chest_tvalid``)
     - -20.0 ps in a detector branch (``scale_part`` to ``u_scaled.q``)
   * - func, FF
     - met outside the reset port paths
     - -24.3 ps into the tone store's entry registers (``u_detector.u_context`` and ``u_qr.rinv`` to
       ``u_tone_store.gen_entry[0]``)
   * - shift, SS
     - -1,837.7 ps on reset port paths to the core's ready and valid outputs
     - -66.5 ps on scan inputs from their ports
   * - shift, FF
     - met outside the reset port paths
     - -44.3 ps on scan inputs from their ports

Every reset port path here is ready or valid falling with its reset, which the head's constraints of
both modes declare false (run 09). The shift mode is not timed by the flow's own stages, so its input
hold from the ``scan_in`` ports got no repair for that mode's port budgets.

The project's own checks on the routed database and netlist:

.. code-block:: text

   PASS utilization: 45.6% of the core, target 46% with 1.0 points over
   PASS macro_count, macro_orientation, macro_north, macro_channels, macro_halo, channel_blockages,
        pin_sides, pin_order, routing_layers
   FAIL scan_chains: 7 of 16 chains traced from scan_in to the scan_out of the same index
   cells 180245: LVT 39537, RVT 124883, SLVT 15825
   PASS SLVT share 8.8% (limit 35%)
   clk      SS    all registers    17771 pins,  487.2 to  576.1 ps, mean  524.7, skew  88.9
   clk      SS    port registers    894 pins,  497.0 to  558.6 ps, mean  520.5, skew  61.6
   clk      SS    SRAM clock pins     8 pins,  627.9 to  673.8 ps, mean  649.0, skew  45.9
   csr_clk  SS    all registers     103 pins,  513.1 to  521.1 ps, mean  516.8, skew   8.0
   clk      FF    all registers    17771 pins,  293.4 to  358.9 ps, mean  318.1, skew  65.6
   clk      FF    SRAM clock pins     8 pins,  389.4 to  429.7 ps, mean  407.9, skew  40.3
   csr_clk  FF    all registers     103 pins,  310.0 to  317.0 ps, mean  313.2, skew   7.0
   PASS 16 chains shifted through                      (scan shift simulation of the routed netlist)

The floorplan check's chain tracer stopped after six buffers, and hold repair had strung more than
that on some links. With the limit at 32 (``3bd50b1``) the same database traces 16 of 16 chains and
17,870 of 17,870 flops, which the shift simulation confirms. The clock report's SPEF read-back warns
about the scan input buffers, whose names carry brackets. The scan stage names new ones without them.

Not seen: shift at TT, the clock and electrical checks and the other groups that had not
reported when this record was written, the four-state
simulation on this checkout (it passes on the head's RTL, run 12), and ``make signoff`` as one command
from a clean checkout.
