Run 26: small gated groups on one buffer, and a third level in the scan enable tree
===================================================================================

The scan, tree and hold stages on run 20's placement, on 4 threads in a build folder of their own, with
the scripts of ``71fefa7``: every gated group of up to 32 registers loses the
builder's subtree and hangs on one BUFx12 beside its gate, whose own arrival moves later by what the
subtree took beyond that buffer; the balancing puts such a group's string ahead of the gate; and the
scan enable tree has 30 um second-level squares and a third level (run 22's routed slews). Three
attempts stopped on errors in the new Tcl before this one (a pin named by an object handle, a net
looked up on a flop, ``tcl::mathop::min``); each was fixed and the stage run again.

.. code-block:: text

   Small gated groups: 53 on one buffer each, gates later by 11.0 to 25.0 ps
   Clock gates: 86 of 86 moved to the registers' tree by 18 feeds, 64 delay buffers, 51 tree buffers removed; arrivals -16.7 to 18.7 ps from their own
   Balancing: 806 delay buffers; registers' mean 556.1 ps
   SRAM channel 0: fed from clknet_3_3_0_clk_regs through 0 delay buffers, pins at 565.3 ps against the registers' mean of 562.3 ps
   SRAM channel 1: fed from clknet_3_1_0_clk_regs through 0 delay buffers, pins at 576.8 ps against the registers' mean of 562.3 ps
   SRAM channel 2: fed from gate_delay_net_84 through 0 delay buffers, pins at 594.3 ps against the registers' mean of 562.3 ps
   SRAM channel 3: fed from clknet_3_6_0_clk_regs through 0 delay buffers, pins at 566.2 ps against the registers' mean of 562.3 ps
   SS setup: worst slack -29.5 ps, total negative slack -4464.2 ps
   before, func at FF: setup 177.8 ps (TNS 0.0 ps), hold -67.1 ps (TNS -52634.4 ps), 170852 cells
   after, func at FF: setup 172.6 ps (TNS 0.0 ps), hold 8.6 ps (TNS 0.0 ps), 177683 cells
   after, shift at SS: setup 189.8 ps (TNS 0.0 ps), hold 23.3 ps (TNS 0.0 ps), 177683 cells
   after, func at SS: setup -20.5 ps (TNS -1147.2 ps), hold -5.0 ps (TNS -5.0 ps), 177684 cells
   Design area 49496 um^2 46% utilization.

.. list-table:: After the hold stage at SS, estimated, wires read after the constraints
   :header-rows: 1

   * - figure
     - run 21
     - run 25
     - run 26
   * - worst register to register
     - -73.0 ps
     - -36.5 ps
     - -20.5 ps (branch 1's ``wide_sum`` to ``u_distance.q``)
   * - chest gate enables
     - -11.1 ps
     - -53.9 ps
     - -20.3 ps
   * - rxv slot gate enables
     - not among the worst 60 (above -27.4 ps)
     - not among the worst 60 (above -23.1 ps)
     - -18.4 ps
   * - TNS, the stage's reading
     - -8.4 ns
     - -5.2 ns
     - -1.1 ns
   * - cells added by the functional session at FF
     - 7,861 hold cells (run 21's count)
     - 7,184
     - 6,831

The worst paths are now within the reach of the ECO, which took run 22's routed -72.9 ps to +0.1 ps in
its session readings. SRAM channel 2 came 32 ps after the mean, beyond the 20 ps aimed at: the branch
search found no better tap among its four trials once the small groups had changed the nets near the
channel's foot. The stage took 946 s for the tree and 743 s for the four hold sessions on 4 threads.

``make clock-report LAYOUT=hold`` on this build, estimated wires:

.. code-block:: text

   clk      SS    all registers    17771 pins,  518.0 to  621.3 ps, mean  559.1, skew 103.4
   clk      SS    port registers    892 pins,  518.0 to  582.4 ps, mean  549.2, skew  64.4
   clk      SS    SRAM clock pins     8 pins,  564.9 to  594.8 ps, mean  575.7, skew  29.9
   clk      FF    all registers    17771 pins,  316.0 to  385.7 ps, mean  337.6, skew  69.7
   clk      FF    port registers    892 pins,  317.2 to  357.9 ps, mean  332.5, skew  40.7
   clk      FF    SRAM clock pins     8 pins,  357.1 to  369.3 ps, mean  363.2, skew  12.2

Against run 21 (531.2 to 616.8 ps, spread 85.6 ps), the registers spread wider at SS, and the port
registers lie 41.1 ps before to 23.3 ps after the mean (run 21: 18.7 before to 29.4 after), inside the
50 ps limit but beyond the 40 ps aimed at. Which registers form the early end has not been read yet.
The SRAM pins lie 5.8 to 35.7 ps after the mean, against the 20 ps aimed at. Both need another look
before the next routing.

The clock report read again with its wires estimated after the constraints instead of before gave
every figure above to 0.1 ps, so the order does not matter to the estimate. The hold stage's comment
in ``49ef67a``, which said that its repairs had seen the tree without its wires, was wrong and is
corrected; the reordering itself changed nothing.

This build is kept for the next routing. Not routed, and not judged by sign-off.
