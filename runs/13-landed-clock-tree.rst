Run 13: scan and clock tree on the landed placement
===================================================

Scan and the clock tree stage of ``e45ed69`` on run 12's placed database, in the same clean clone, with
4 threads. Routing of this netlist has not started: the detailed route of run 10 held about 39 GB of the
machine's 47 GB at the time.

.. code-block:: text

   Scan flops: 17870; registers left out: 4
   [INFO RSZ-0094] Found 1090 endpoints with setup violations.
          0* | ... | -229.815 |   -55322.6 | ... |   1090 | u_chest_in.gen_column\[3\].u_clock_gate.u_icg/ENA
      final | ... 2572 resized ... |  -65.163 |   -40786.6 | ... |    695 | u_detector.gen_branch\[1\].u_branch.u_distance.q\[8\]
   [INFO RSZ-0046] Found 9644 endpoints with hold violations.
      final |       1 |   11754 |            0 |    +2.3% | -207.831 | -11970.303 | u_csr.read_valid$_SDFF_PP0_/SI
   SS setup: worst slack -66.5 ps, total negative slack -14052.6 ps
   FF hold: worst slack -207.8 ps, total negative slack -11530.9 ps
   Design area 49835 um^2 45% utilization.
   cts: 983.56 s, 3234264 kB

.. list-table::
   :header-rows: 1

   * - after the clock tree and repair
     - run 10 (run 09's netlist)
     - run 13 (landed netlist)
   * - setup at SS, worst
     - -500.8 ps (reset paths), -195.3 ps otherwise
     - -66.5 ps
   * - setup at SS, total
     - -65.0 ns
     - -14.1 ns
   * - hold at FF, two-corner session
     - -227.4 ps, -7.2 ns
     - -207.8 ps, -11.5 ns
   * - hold buffers
     - 17,397
     - 11,754
   * - area with the macros
     - 50,566 um2, 46% of the core
     - 49,835 um2, 44.9% of the core

Before repair, the worst setup paths end on clock gate enables (``u_chest_in`` column gates), whose
clock pins sit early in the tree. The stage's last repair pass leaves a detector branch's distance sum
at -66.5 ps. As in run 10, the FF hold figures of this two-corner session carry the CSR clock's slow
latency up to its gate, so its worst misses are on CSR scan inputs that miss by far less with FF alone.

The channel buffers hang on the leaf of the register nearest each channel's clock pins, measured from
the pin 165 um up the channel. That register is the one SRAM control flop placed inside channel 0, so all
four channels take leaf 344, up to 184 um away. Measured from the channel's foot, each channel would take
a leaf in the band below it. The SRAMs' late clock is what the DR-13 scheme expects, and run 10's trial
showed the SRAM write paths using it, so this has not been changed yet.

On a 380 x 292 um core (1.30:1) the placed area after the tree and hold repair is 44.9%, a point under
the 46% target of DR-6. Routing adds no cells apart from fill, which the utilization leaves out.

Clock arrival from ``scripts/clock_report.tcl`` on the stage's database (placement parasitics, one
corner a session):

.. code-block:: text

   clk      SS    all registers    17771 pins,  491.6 to  643.5 ps, mean  552.4, skew 151.9
   clk      SS    port registers    896 pins,  499.1 to  641.0 ps, mean  531.8, skew 142.0
   clk      SS    SRAM clock pins     8 pins,  694.6 to  795.8 ps, mean  755.8, skew 101.2
   csr_clk  SS    all registers     103 pins,  519.7 to  524.3 ps, mean  522.4, skew   4.6
   clk      FF    all registers    17771 pins,  291.7 to  402.5 ps, mean  332.8, skew 110.8
   clk      FF    SRAM clock pins     8 pins,  428.4 to  521.4 ps, mean  484.6, skew  93.0
   csr_clk  FF    all registers     103 pins,  318.4 to  323.4 ps, mean  321.4, skew   4.9

With FF alone, the CSR registers are clocked at 321 ps, with the core registers' mean of 333 ps. The
152 ps spread of the core registers at SS comes from the gated branches, and it is where most scan-input
hold buffers go.

The scan shift simulation (``scripts/scan_shift_sim.py``, Icarus) on the stage's netlist, written from
its database without taps and fill, shifted a pattern through all 16 chains, through the clock tree
and the hold buffers, with no mismatch:

.. code-block:: text

   PASS 16 chains shifted through

Icarus notes nine specify paths of the kit's cell models that it does not support (``ifnone`` with an
edge-sensitive path). The simulation uses no timing from them.
