Run 21: the tree's balancing read with the functional constraints
=================================================================

``make hold THREADS=10`` on run 20's scanned placement, with ``flow/scripts/cts.tcl`` reading
``constraints/func.sdc`` before it measures the leaves, so that the port's driving cell and the derates
count. A first pass balanced only ``clk``'s leaves; the second, at ``6575480``, balances ``csr_clk``'s
too, and its database is the one kept. Run 20's routing (10 threads) was stopped after its first iteration to make room for this run:
it had 43,775 violations after 64 minutes and 34.8 GB, as run 16 had 45,469 after 59 minutes, and its
remaining iterations would have ended after the session.

.. code-block:: text

   Balancing: 686 delay buffers; registers' mean 552.1 ps
   SRAM channel 0: fed from clknet_3_3_0_clk_regs, pins at 562.0 ps against the registers' mean of 553.0 ps
   SRAM channel 1: fed from delaynet_22_clk, pins at 571.1 ps against the registers' mean of 553.0 ps
   SRAM channel 2: fed from delaynet_22_clk, pins at 558.1 ps against the registers' mean of 553.0 ps
   SRAM channel 3: fed from clknet_leaf_8_clk, pins at 548.7 ps against the registers' mean of 553.0 ps
   SS setup: worst slack -76.7 ps, total negative slack -16269.6 ps
   after, func at FF: setup 153.7 ps (TNS 0.0 ps), hold 9.0 ps (TNS 0.0 ps), 178725 cells
   after, func at SS: setup -73.0 ps (TNS -8410.2 ps), hold -14.2 ps (TNS -24.0 ps), 178793 cells

.. list-table:: Run 20 and run 21 after the hold stage, estimated
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - registers at SS
     - 531.0 to 616.8 ps, mean 553.5
     - 531.2 to 616.8 ps, mean 553.0
   * - port registers at SS
     - 534.3 to 582.4 ps
     - 534.3 to 582.4 ps
   * - SRAM pins at SS
     - 548.4 to 571.0 ps
     - 548.4 to 574.8 ps
   * - csr_clk registers at SS
     - 536.7 to 544.3 ps
     - 503.4 to 510.7 ps in the first pass, 536.7 to 544.3 ps in the second
   * - hold cells
     - 7,797 (5,502 on scan links)
     - 7,861 (5,462 on scan links, 2,395 functional, 4 on ports)
   * - setup at SS
     - -71.6 ps (TNS -7.1 ns)
     - -73.0 ps (TNS -8.4 ns)

The spread did not move, and the worst 100 paths are the same, with the same 83 ps between launch and
capture clock. So the first run's reading without the constraints was not the cause: most of those
83 ps are the 5% derates on clock paths that part at the root (run 20's record). In the first pass
the CSR registers came 46 ps before the mean: once the constraints are read their gate's clock is
``csr_clk``, and the balancing took only ``clk``'s leaves. The second pass takes both.

What follows: the gates' tree should branch from the ungated tree low enough that a path into a gated
group shares most of its clock path. That waits for the next rebuild of the stage. The second pass's
database is the one that the next routing starts from.
