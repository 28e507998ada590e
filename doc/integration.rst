Banian-MSD integration notes
============================

``banian_msd`` is hardened as one flat ASAP7 block of 379.62 x 292.95 um, and the modem's top level places
four copies of it, one for each 80 MHz segment. Each copy takes the core clock, two resets, the divider
phase of the modem's 500 MHz clock, the three streams, an AXI4-Lite slave port and the scan ports. Its
ports, registers and their behaviour are in the Banian-MSD interface, and its clocking and floorplan in
the Banian-MSD specification.

The block is not signed off. The figures below come from run 16's routed layout and the whole
sign-off run on it (run 17) unless they name a later run; the views are written from the layout that
sign-off judges, which is run 32's (``eco_vt``), whose whole run passed every item but failed slack and
ir on two pending rows that no longer matched a miss. The views are meant for trial integration
until a signed-off release, and the last section lists what is still open.

Clocks
------

The top supplies ``clk`` at 1.0 GHz to each copy. The AXI4-Lite side runs on ``csr_clk``, which the block
makes from ``clk`` with a clock gate enabled in every second cycle by ``csr_phase``, so the modem's 500 MHz
clock never enters the block. The 500 MHz clock must be divided from the same source as ``clk``, and
``csr_phase`` must come from the same divider state, high in the core cycle that begins with a rising edge
of the 500 MHz clock. The block registers ``csr_phase`` (``csr_phase_q``, no reset), and the gate's latch
passes the next core edge, so ``csr_clk`` rises on the core edges on which the 500 MHz clock rises.

.. list-table:: Core cycles after a rising edge of the 500 MHz clock at cycle 0
   :header-rows: 1

   * - core cycle (``clk`` rises at its start)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - modem's 500 MHz clock
     - rises
     - falls
     - rises
     - falls
     - rises
     - falls
   * - ``csr_phase`` at the port
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``csr_phase_q``
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``csr_clk``
     - high for 500 ps
     - low
     - high for 500 ps
     - low
     - high for 500 ps
     - low

The top's AXI4-Lite master therefore launches and samples on the 500 MHz clock's rising edges, which
``csr_clk`` shares. The constraints define ``csr_clk`` as a generated clock with edges {1 2 5} of ``clk``
on the gate's output (``u_csr_clock_gate.u_icg/GCLK``), and paths between the two clocks are ordinary
synchronous paths.

Insertion delay
~~~~~~~~~~~~~~~

Every port budget counts from the mean arrival of its clock at the block's registers, which holds the
whole insertion delay from the ``clk`` port through the block's tree (and, for ``csr_clk``, through the
gate). ``make views`` measures it at each corner, in one session a corner, as the arrival of each
register's active edge midway between early and late, with the SRAM clock pins left out. It gives the
mean from an ideal edge at the ``clk`` port, as the Liberty views see the port, and again with
``BUFx2_ASAP7_75t_R`` driving the port, as the constraints assume and sign-off measures. The second
counts from the driver's input, so it also holds the driver's own delay and the slower edge it gives.

.. list-table:: Insertion delay on run 16's layout, ps (``make views`` at ``0a4a1ff``)
   :header-rows: 1

   * - corner
     - ``clk``, registers
     - ``clk`` from the port, mean
     - least, greatest
     - ``clk`` with BUFx2, mean
     - ``csr_clk``, registers
     - ``csr_clk`` from the port, mean
     - ``csr_clk`` with BUFx2, mean
   * - SS
     - 17,771
     - 413.8
     - 357.8 to 481.0
     - 476.0
     - 103
     - 403.8
     - 466.5
   * - TT
     - 17,771
     - 320.9
     - 275.2 to 375.5
     - 355.6
     - 103
     - 320.3
     - 355.2
   * - FF
     - 17,771
     - 267.4
     - 228.1 to 314.6
     - 289.1
     - 103
     - 271.7
     - 293.5

The means with BUFx2 agree with run 17's readings on the same layout, which were 476.0 ps for ``clk`` at
SS in sign-off, and 466.5 ps for ``csr_clk`` at SS and 289.1 ps for ``clk`` at FF in its clock report.

The top's tree must bring every register that exchanges data with a copy's ports to the arrival at that
copy's ``clk`` pin plus this mean, at every corner. The stream sources and sinks on ``clk`` balance to
the ``clk`` figure, and the AXI4-Lite master on the 500 MHz clock to the ``csr_clk`` figure. For
example, if the top's clock reaches a copy's ``clk`` pin at 300 ps at SS with a sharp edge, the channel
estimator's launching registers for that copy should see it at about 714 ps. A tree tool then treats
the block's ``clk`` pin as a sink that is due earlier by the insertion delay. The Liberty views also
carry a minimum and maximum clock tree path on ``clk`` (348.7 and 597.5 ps for a rising edge at SS).
These come from the earliest and the latest clock sink, the latest being an SRAM clock pin, not from
the mean, so they must not serve as the balance point.

Port budgets
------------

The budgets below are the block's side of each interface and are what its sign-off timed. Each counts
from the mean arrival of its clock (previous section), with ``BUFx2_ASAP7_75t_R`` driving every input
and 10 fF on every output. An input delay is the time the top may take after that arrival to drive a
port, and an output delay is the time the top keeps for itself between the port and its capturing
register. A minimum of 0 means the top must hold an input until the mean arrival, and may capture an
output no earlier than it. Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks, with 5%
derates on cells and wires (10% on the SRAMs).

.. list-table:: Functional mode (``clk`` 1.0 ns, ``csr_clk`` 2.0 ns)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, ps (min, max)
     - output delay, ps (min, max)
   * - channel estimates
     - ``chest_tdata``, ``chest_tuser``, ``chest_tvalid``, ``chest_tlast``; ``chest_tready``
     - ``clk``
     - 0, 500
     - 0, 500
   * - received vectors
     - ``rxv_tdata``, ``rxv_tuser``, ``rxv_tvalid``, ``rxv_tlast``; ``rxv_tready``
     - ``clk``
     - 0, 450
     - 0, 500
   * - LLRs
     - ``llr_tready``; ``llr_tdata``, ``llr_tuser``, ``llr_tvalid``, ``llr_tlast``
     - ``clk``
     - 0, 500
     - 0, 400
   * - AXI4-Lite
     - ``s_axil_*``
     - ``csr_clk``
     - 0, 900
     - 0, 900
   * - divider phase
     - ``csr_phase``
     - ``clk``
     - 0, 500
     -
   * - test and scan
     - ``scan_en``, ``test_mode``, ``scan_in``; ``scan_out``
     - ``clk``
     - 0, 500 (``scan_en`` and ``test_mode`` held at 0)
     - 0, 500
   * - resets
     - ``rst_n``, ``csr_rst_n``
     - ``clk``, ``csr_clk``
     - 0, and at most 1,000 ps from the port to the synchronizers
     -

.. list-table:: Shift mode (``clk`` 5.0 ns, 200 MHz)
   :header-rows: 1

   * - interface
     - ports
     - input delay, ps (min, max)
     - output delay, ps (min, max)
   * - streams, AXI4-Lite, divider phase, scan
     - every port but the resets and ``test_mode``
     - 0, 2,500
     - 0, 2,500
   * - test mode
     - ``test_mode``
     - held at 1
     -
   * - resets
     - ``rst_n``, ``csr_rst_n``
     - 0, and at most 1,000 ps from the port
     -

The exceptions of the two modes, each with its reason:

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func
     - Both are 0 in functional operation. ``test_mode`` would otherwise open port-to-port paths through
       the reset synchronizers' bypass, and ``scan_en`` reaches every scan flop.
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift
     - Shift holds it high, so the synchronizers are bypassed. ``scan_en`` is left free, so that its paths
       to the scan flops, the clock gates' test enables and the ``scan_out`` gates are timed for setup and
       hold at the shift clock.
   * - two cycles from ``scan_en`` to ``scan_out``
     - shift
     - The AND gate at each chain's end makes a port-to-port path that the two half-period budgets leave
       no time for. The test protocol must raise ``scan_en`` a whole shift cycle before ``scan_out`` is
       first compared, and the scan shift simulation asserts that.
   * - no ``csr_clk`` of its own
     - shift
     - The CSR gate is held open, so the CSR registers shift on ``clk`` through the gate, with the latency
       from the ``clk`` port.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and
       ``csr_rst_n``
     - both
     - The resets are asserted asynchronously and released through synchronizers (bypassed in shift),
       so they keep a 1 ns bound from the port and no hold check.
   * - ``set_false_path`` from ``rst_n`` and ``csr_rst_n`` to every output
     - both
     - An assertion takes the ready and valid outputs low through logic alone, in the cycle the port
       falls, and these port-to-port paths have no clock relation.

The constraints are in the views as ``banian_msd_func.sdc`` and ``banian_msd_shift.sdc``, as sign-off
reads them. They source the sign-off command's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
names the register nearest the mean at every corner loaded as the delays' reference pin. A top that times
a copy from its netlist and SPEF applies the same items with the copy's instance path. These are the
generated ``csr_clk`` on the copy's gate, the case analysis of the mode on its ``test_mode`` (and on
``scan_en`` in the functional mode), the reset exceptions and the SRAM derate. With the Liberty views only
the mode's case analysis at the pins remains, since the views are of the functional mode. Note that the
flow's own stages free ``scan_en`` and drop its setup paths to get hold repair on the shift paths, and
that the Liberty views are written without the input driving cell. Neither of these belongs in the top's
constraints.

Resets
------

``rst_n`` resets the core domain and ``csr_rst_n`` the CSR domain. Either may be asserted at any time and
alone. Each is asserted asynchronously and released through its own synchronizer, so a domain's registers
take the reset on the second edge of its clock after the assertion, and the domain leaves reset on the
third rising edge of its clock after the port rises (``csr_clk`` edges for the CSR reset). A reset should
therefore stay asserted for at least two edges of its clock, 2 ns for ``rst_n`` and 4 ns for
``csr_rst_n``. ``csr_clk`` keeps running through a core reset, because ``csr_phase_q`` has no reset.

.. list-table:: Ports in reset
   :header-rows: 1

   * - reset
     - while asserted
     - first cycle after it ends
   * - ``rst_n`` alone
     - ``chest_tready``, ``rxv_tready`` and ``llr_tvalid`` are low from the moment the port falls. Every
       tone in flight and every LLR beat not yet sent is dropped. CSR values, ``ARM``, ``STATUS`` and
       ``DROPS`` are kept.
     - ``chest_tready`` is high, so a first chest beat offered then is accepted and starts a channel.
       ``rxv_tready`` stays low until a channel is held, and ``llr_tvalid`` is low.
   * - ``csr_rst_n`` alone
     - ``s_axil_awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low from the moment the
       port falls. A transfer in progress is dropped. A running packet keeps its latched settings.
     - ``awready``, ``wready`` and ``arready`` are high, and a read or write offered then is carried out.
       The registers hold their reset values, with ``ARM`` at 0.

The data and response outputs (``llr_tdata``, ``llr_tuser``, ``llr_tlast``, ``s_axil_bresp``,
``s_axil_rresp``, ``s_axil_rdata``) carry no meaning while their valid is low, and ``scan_out`` is 0
whenever ``scan_en`` is 0. The fall of a ready or valid output at an assertion is untimed in the block's
constraints. The Liberty views keep it as an arc from the reset pin (about 286 ps from ``rst_n`` to
``chest_tready`` at SS with 10 fF), so a top whose masters keep running through a block reset must time
its own reset launch against it, or reset those masters in the same cycle.

After scan shift every register holds shifted data, so both domains must be reset before functional
operation:

1. After the last shift cycle, with ``scan_en`` and ``test_mode`` still high, assert ``rst_n`` and
   ``csr_rst_n``. The ready and valid outputs fall at once, so nothing is offered from the shifted state.
2. Lower ``scan_en`` and ``test_mode``.
3. Run ``clk`` at 1.0 GHz with ``csr_phase`` toggling for at least two edges of each clock, so that the
   registers of both domains take their reset.
4. Release both resets. The block leaves reset on the third edge of each clock. The CSRs are then at
   their reset values, so software must write ``SETTINGS``, ``LLR_SCALE`` and ``ARM`` again.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation and 1 in scan shift, in which ``clk`` runs at
200 MHz, every clock gate is open and the reset synchronizers are bypassed. Shift is the only test mode
that the block's constraints time, so capture cycles (``scan_en`` low with ``test_mode`` high) have no
constraints of their own. The 16 chains of ``SDFH`` flops were stitched by location after placement, and
their order is in the views as ``scan_chains.txt``, flop by flop from ``scan_in``. The flops' QN outputs
invert along a chain, so a chain of odd length delivers the inverse of what entered it.

.. list-table:: Scan chains of run 16's layout (17,870 flops)
   :header-rows: 1

   * - chains
     - scan in, scan out
     - length
     - ``scan_out`` against ``scan_in``
   * - 0 to 13
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,117
     - inverted
   * - 14, 15
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,116
     - same polarity

An AND gate at the west edge passes each chain to ``scan_out`` only while ``scan_en`` is high. A load
takes 1,117 shift cycles, 5.6 us at 200 MHz. The four copies give 64 chains. The top may take each to a
test controller pin, or join the copies' chains end to end (``scan_out[i]`` of one copy to ``scan_in[i]``
of the next), which gives 16 chains of up to 4,468 flops and 22.3 us a load. Four inverting chains joined
keep the polarity. ``scan_en`` and ``test_mode`` go to every copy. The block's shift mode holds only
``test_mode`` at 1 and leaves ``scan_en`` free, so the paths from ``scan_en`` to every scan flop, the
clock gates' test enables and the ``scan_out`` gates are timed for setup and hold against the 5 ns shift
clock. The latest of them reaches a clock gate's test enable 587 ps after the port at SS through the
block's own tree of 18,000 loads (run 31), so the top's distribution must settle within the rest of its
2.5 ns input budget, 1.9 ns. The tester must raise ``scan_en`` at least one shift cycle
before it first compares ``scan_out``. A link between copies is a register-to-register path in shift
and must be timed for hold at FF with both copies' insertion delays. In functional mode the top holds
``scan_in`` constant.

Power
-----

.. list-table:: Workload power of one copy at TT, 0.70 V (run 17)
   :header-rows: 1

   * - part
     - mW
     - share
   * - total
     - 111.4
     - 100%
   * - the eight SRAMs
     - 46.7
     - 42%
   * - clock network
     - 16.4
     - 15%
   * - leakage
     - 1.3
     - 1%

Four copies take about 446 mW at TT. One copy draws about 159 mA on each rail at 0.70 V, which is
3.3 mA a VDD pad and 4.5 mA a VSS pad on average. The SRAMs' figure comes from their typical-only view.

The grid has M1 and M2 rails on the cell rows, M5 and M6 straps at a 5.4 um pitch, and a mesh of M7
(10.8 um pitch), M8 and M9. The M8 and M9 straps are 1.6 um wide and come in VSS and VDD pairs every
12.5 um: the grid stage lays a pair every 25 um, and the second ECO round adds one midway on both
layers. Each SRAM's M4 rails are strapped on M5 at a 2.7 um pitch and joined to the core's M6. The
block's supply pins are the bump pads on M9 at which its IR drop is judged, each 16 um along its strap;
the bumps stand on the grid stage's straps only.

.. list-table:: Bump pads (LEF supply pins, ``signoff/bumps.toml``)
   :header-rows: 1

   * - rail
     - straps at x, um
     - pad centres at y, um
     - pads
   * - VDD
     - 10.36 + 50k, k = 0 to 7 (every second VDD strap)
     - 21.47 + 50j, j = 0 to 5
     - 48
   * - VSS
     - 32.16 + 50k, k = 0 to 6 (the VSS straps between them)
     - 46.47 + 50j, j = 0 to 4
     - 35

Each rail's pads stand 50 um apart, and the VSS array sits 25 um off the VDD array in y and 21.8 um in
x. The static IR drop on the workload's power at TT, with 3 mW for each active SRAM, fed at these pads
with ideal supplies, is 1.11% (7.8 mV) on VDD and 1.43% (10.0 mV) on VSS (run 32), against the
specification's 3% (21.0 mV) per rail.

The 3% holds for the whole die. The top's own drop between its supply and a copy's pads adds to the
block's, so it must stay within what the block leaves, which is 1.89% (13.2 mV) on VDD and 1.57%
(11.0 mV) on VSS.
In practice the top lands a bump on every pad of every copy and adds no grid in series with them. A top
that cannot do that must agree a smaller share for the block, which is then judged again against it.
The 3% itself is never raised.

Physical
--------

The die is 379.620 x 292.950 um (111,210 um2) and the core 375.300 x 288.630 um, 2.16 um inside it on
every side. The eight SRAMs stand in a row along the north core edge, and the logic band lies below them
along the south edge.

.. list-table:: Pins (pitch 0.576 um, about 4 um between interfaces)
   :header-rows: 1

   * - edge
     - interfaces, in order
     - pins
     - layer
     - span, um
   * - south, west to east
     - chest (40.9 to 100.3), rxv (104.3 to 163.6), llr (167.6 to 337.5)
     - 504
     - M5
     - x 40.9 to 337.5
   * - west, south to north
     - scan (19.2 to 38.2), clock and resets (42.2 to 43.9), AXI4-Lite (47.9 to 103.8)
     - 136
     - M4
     - y 19.2 to 103.8

Within each stream the handshake and ``tuser`` come first and ``tdata`` follows, LSB first, which is
stream-major with I before Q as the channel estimator and the LDPC front end order their bits. The
complete order is ``flow/pin_order.csv``, generated by ``flow/scripts/pin_order.py``.

The abstract obstructs M1 to M8 over the whole outline, so the top routes nothing over the block on those
layers. On M9 it obstructs the block's straps outside the pads, which leaves the pads open for the top's
bump vias. The gaps between the straps are open in the abstract, and the top may use them for its own M9
at the kit's spacing. The block's cells stop 2.16 um inside its outline, so it needs no halo of its own,
and the top may place cells up to the outline. The top must leave room along the south and west edges
for the pin fan-out, which leaves straight south on M5 and straight west on M4, and its rows cut short
beside a copy still need a tap cell within 30 um.

Each copy is placed in R0. A mirror would move the pins to the north or east edge, reverse the bit order
along an edge, and shift the bump pads against the copy's origin (MY would put the VDD pads at
19.26 + 50k um from the copy's west edge instead of 10.36 + 50k). The four copies keep one bump array
between them when their origins differ by multiples of 50 um in x and y, for example 400 um apart in a
row, which leaves 20.38 um between neighbours.

Views
-----

``make views`` writes the views into ``build/banian_msd/views`` from the database that sign-off judges,
``final.odb`` and ``final.gds`` by default, or the ECO's ``eco.odb`` and ``eco.gds`` with
``make views LAYOUT=eco``, which is then also the layout to judge
(``signoff run signoff/banian_msd.toml -D layout=eco``).
``flow/scripts/views.tcl`` runs once for each corner in a session of its own, because with several
corners loaded the fast view would get the slow clock-to-output. The SS session writes the views that do
not depend on the corner and a ``README.txt`` that names the layout, the database's and the GDS's sha256,
the commit and the scan chains. Make then writes ``SHA256SUMS`` over every file. A missing or empty input
(the database, its GDS, the scan chain file, the pin order, the bump file or a constraint file) stops the
stage.

.. list-table::
   :header-rows: 1

   * - file
     - how it is written
   * - ``banian_msd.gds``
     - copy of the layout's GDS, which the routing stage streams with KLayout after filler placement
   * - ``banian_msd.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then rewritten: pins in the order of
       ``pin_order.csv`` (the stage stops on a pin out of that order or off its edge), VDD and VSS as the
       bump pads of ``signoff/bumps.toml`` (it stops on a pad that lies on no strap of its rail),
       obstructions as in the previous section
   * - ``banian_msd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` of the functional mode from the extracted layout, propagated clocks, and
       the functional constraints without the driving cell, which the model would otherwise count into
       every arc of the clock pin
   * - ``banian_msd_clock_SS.txt``, ``_TT.txt``, ``_FF.txt``
     - insertion delay, as in the table above
   * - ``banian_msd.v``, ``banian_msd_power.v``
     - ``write_verilog`` of the routed, scanned netlist without tap and filler cells, the second with
       ``-include_pwr_gnd``
   * - ``banian_msd.spef``
     - ``extract_parasitics`` with the kit's one set of rules, which serves every corner
   * - ``banian_msd_func.sdc``, ``banian_msd_shift.sdc``
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - ``pin_order.csv``
     - copy of ``flow/pin_order.csv``
   * - ``scan_chains.txt``
     - copy of the scan stage's chain file, after the stage has found each of its flops as a scan flop of
       the database, each once, and every scan flop on a chain

The views of this document's figures were written at ``0a4a1ff`` from run 16's ``final.odb`` (sha256
``9b77f8bc154a85e7``...), on 4 threads, in 495 s at SS, 303 s at TT and 375 s at FF. Run 17 wrote the
previous form of the views from the same layout at ``ceb8874``.

Estimates
---------

The SRAM macro ``fakeram7_2048x39`` has a typical timing view only, so its delays at SS and FF are the
typical ones with a 10% derate in place of 5%. These figures rest on it and are estimates:

- every setup and hold figure at SS and FF of a path that starts or ends at an SRAM, such as the -30.8 ps
  hold at FF on SRAM 5's write data (run 17);
- the SRAM clock pins' arrival (624.0 ps at SS in run 17's clock report) and with it the Liberty views'
  maximum clock tree path on ``clk``;
- the SRAMs' 46.7 mW of the workload power, and with it the 111.4 mW total.

No port path starts or ends at an SRAM, so the Liberty views' port arcs do not rest on the view, and the
insertion delays leave the SRAM clock pins out. The IR drop uses the specification's 3 mW for each
active SRAM, not the view.

What is not signed off
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - setup
     - -89.9 ps at SS in func on 1,179 endpoints (QR reciprocal square root into the column registers).
       Met at TT (+80.9 ps), FF (+155.9 ps) and in shift.
     - no negative slack
     - 17
   * - hold
     - -35.5 ps at SS, -37.0 at TT, -39.7 at FF from ``scan_in`` ports into the CSR block's scan inputs,
       and -30.8 ps at FF on SRAM 5's write data and address, the same in shift
     - no negative slack
     - 17
   * - slew
     - 579 ps at SS on the clock gates' scan enable net, and up to 446 ps on two placement buffers with 85
       and 108 loads
     - 320 ps
     - 17
   * - port skew
     - 54.8 ps at SS, 86 of 890 ``clk`` port registers more than 50 ps from the mean
     - 50 ps
     - 17
   * - register comparison with the RTL
     - 5,228 of 17,665 registers and 91 SRAM inputs differ, because synthesis reshapes the unpacked arrays
     - proved
     - 17

The setup miss means that a copy does not yet run at 1.0 GHz at SS, whatever the top does. The hold
miss at ``scan_in`` reaches the top's side of the budget. Until it is fixed, the top must hold each
``scan_in`` about 40 ps past the mean ``clk`` arrival at FF in shift, beyond the budget's minimum of 0.
The port skew, the slew and the SRAM hold lie inside the block, and sign-off's slack already counts each
port register's own arrival against the budgets. The ECO stage (``make eco``) has not yet produced a
layout that sign-off has judged, and the flow does not time the shift mode's port budgets, which only
sign-off checks. A release from a later run will replace these figures, and its views' ``README.txt``
names the database they come from.
