Run 30: the chest window's gated groups cut in the tree stage, by copies of their gates
========================================================================================

The tree, hold, routing and ECO stages in the main checkout on 10 threads, on run 28's placement and
scan stages (their content stamps unchanged), with the tree stage of this run's ``flow/scripts/cts.tcl``
and the ECO without its clock step. Run 29 had cut the chest window's 16 gated-group nets in the ECO,
with a BUFx8 level below each group's buffer; that level put the window's registers about 25 ps later
at FF, which the tree's balancing never saw (design review C-12).

Trials in the tree stage
------------------------

Each trial ran the whole tree stage on run 28's scan database, except where it says otherwise. The
figures are the stage's own, at SS on placement estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - cut of a group that spans more than 60 um (width plus height)
     - result
   * - A
     - the gate (ICGx1) drives one BUFx8 at the centre of each part
     - 16 groups cut into 44 parts; the gates' targets moved 116.4 ps earlier at worst, so the chest
       gates' enables read -156.1 ps in setup repair, and the stage was stopped there (70th iteration)
   * - analysis
     - A's cut, read before the taps in a session of its own, with the cut groups' gates resized
     - registers after the gate's clock pin, chest ``gen_column[0].gen_part[2]``: ICGx1 196 ps (output
       slew 256.5 ps), ICGx2 135, ICGx3 116, ICGx4 107, ICGx5 103 ps; the builder's subtree took 95 ps.
       Worst register clock pin slew in the parts 36 to 52 ps
   * - B
     - as A, with the cut groups' gates ICGx4
     - gates later by -14.5 to +25.0 ps; SS setup -68.3 ps at the stage's end, on
       ``gen_column[1].gen_part[1]``'s enable: its clock pin 54.5 ps of wire after its feed, and a
       setup time of 96.8 ps for that slow edge
   * - C
     - a copy of the gate (ICGx4) for each part, at its centre, on the same enable, scan enable and
       clock, driving its registers with no buffer between
     - 16 groups cut among 28 copies; gates later by -8.3 to +29.2 ps; the worst enable,
       ``gen_column[1].gen_part[2]``, read -84.8 ps: its clock pin sat on a shared feed's net,
       102.7 ps of wire after the feed, with a setup time of 119.3 ps
   * - D (kept)
     - C, and every gate keeps at least one BUFx2 of its string, beside it
     - SS setup -32.5 ps (TNS -4.67 ns) at the stage's end, on branch 1's ``wide_sum``; no gate enable
       among the stage's worst paths

The analysis row read each size with the gates on their builder's clock nets, before the taps of the
next section; run 28's builder subtree took the chest registers 95 ps after the gate's clock pin.
Trial D is what ``6f5fd66`` commits: the tree stage then read

.. code-block:: text

   Small gated groups: 53, 16 of them cut among 28 gate copies; gates later by -8.3 to 29.2 ps
   Clock gates: 114 of 114 moved to the registers' tree by 22 feeds, 167 delay buffers, 51 tree buffers removed; arrivals -7.3 to 50.2 ps from their own
   Balancing: 761 delay buffers; registers' mean 560.6 ps
   SRAM channel 0..3: pins at 567.8, 574.4, 566.0 and 566.3 ps against the registers' mean of 561.0 ps
   SS setup: worst slack -32.5 ps, total negative slack -4673.7 ps
   cts: 500.51 s

and ``scripts/clock_report.tcl`` on its database at SS, estimated:

.. code-block:: text

   clk      SS    all registers    17771 pins,  534.8 to  623.5 ps, mean  564.2, skew  88.7
   clk      SS    port registers    892 pins,  547.1 to  584.6 ps, mean  564.8, skew  37.4
   clk      SS    SRAM clock pins     8 pins,  565.9 to  575.0 ps, mean  568.9, skew   9.1
   csr_clk  SS    all registers     103 pins,  545.2 to  552.3 ps, mean  548.8, skew   7.1

Every port register lies within 20.4 ps of the registers' mean (the aim is 40, the limit 50), and the
SRAM pins within 10.8 ps. Twenty-four of the chest window's 44 gates came 34.2 to 50.2 ps later than
their own arrival: the one BUFx2 that each now keeps adds its delay, and no earlier tap lay within
reach.

Hold stage, routing and ECO
---------------------------

``make eco THREADS=10`` from the tree stage on. Hold stage (six sessions, 697 s): the functional
session at SS and FF added 8,044 cells (run 28: 6,751); at its end setup -22.1 ps at SS (TNS
-964.6 ps), hold +10.2 ps at SS and +10.0 ps at FF; 49,665 um2, 46%.

Routing: 4,616 s, 39.9 GB at the peak; violations by iteration 44,910, 5,860, 3,943, 111, 3, 1, 1, 0;
0 antenna; 887,081 um of wire, 1,663,636 vias; the routing violation check passed on its report (its
first run on a routing stage). Picture: ``figures/route-run30.png``.

The ECO's sessions (scripts of ``6f5fd66``, without the clock step) read the routed layout at
setup -42.4 ps at SS (TNS -3.17 ns) and hold -19.9 ps at SS. Its ``setup`` step then did harm:

.. code-block:: text

   slew: net gate_feed_net_10, 27 pins in 5 squares
   slew: 3 nets split by 12 buffers
   setup repaired, setup (func, all) at SS: setup -27.6 ps (TNS -321.0 ps)
   clock delay: 12 registers
   start, hold (func, no_csr) at SS: setup -91.7 ps (TNS -5038.9 ps), hold -108.6 ps (TNS -18429.6 ps)
   start, hold (func, no_csr) at FF: hold -87.9 ps (TNS -24910.6 ps)
   [INFO RSZ-0046] Found 1283 endpoints with hold violations.
   repaired, final (func, no_csr) at SS: setup -79.1 ps (TNS -1759.2 ps), hold 5.0 ps
   ECO: 1400 cells added, 3418 nets to route again (1,323 of them hold cells)

The slew repair had split ``gate_feed_net_10``, a clock net that feeds 26 of the gates, into five
buffers and upsized its BUFx8 to a BUFx12f. Read in a session of its own on the setup step's
database (the hold step's corners and parasitics), the worst hold path at SS runs between two of the
chest window's gated parts: launched through ``gate_feed_10``, its new buffer and
``gen_column[3].gen_part[1].u_icg_part2`` at 358.3 ps, captured through ``gate_feed_0`` (91.4 ps of
slew on 48.7 fF) and ``gen_column[3].gen_part[0].u_icg_part1`` at 544.3 ps: -108.6 ps. The ECO route
was stopped about 23 minutes into its first attempt: a layout read at -79.1 ps was not going to be signed off, and
its time went to the reading below.

Sign-off on the routed layout
-----------------------------

``signoff run signoff/banian_msd.toml -D layout=final -j 12 --only slack,clocks,electrical,ir --out
build/signoff/run30final`` on the routing stage's database, before any ECO:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 2017 s
           fail slew/func/SS: 33 pins over; worst gate_delay_477/A 0.4043 ns (at most 0.32), gate_delay_523/A 0.4043 ns (at most 0.32)
           (the same 24 to 33 pins at TT and FF, and in shift)
   OPEN  slack        35 of 42 items passed, 2018 s
           fail setup/func/SS: -0.042362 ns, u_qr.order[6][4]$_DFFE_PP_/QN to u_qr.update_q_im[1][3]$_DFFE_PP_/D; 269 of 36274 endpoints miss, by 3.166 ns in all
           fail hold/func/SS: -0.019901 ns, u_detector.u_select.u_out.q[248]$_SDFF_PP0_/QN to u_llr_out.gen_entry[2].data[248]$_DFF_P_/SI; 354 of 36272 endpoints miss
           fail hold/func/FF: -0.01978 ns, the same path; 365 of 36272 endpoints miss
   OPEN  clocks       11 of 13 items passed, 3327 s
           fail slew/func/TT: 65.388 ps (at most 60), u_chest_in.h_matrix[206]$_DFF_P_/CLK; 42 of 17874 pins over
           fail slew/shift/TT: the same
   OPEN  ir           1 of 2 items passed, 4119 s
           fail drop/VSS: 3.0873 % (at most 3), 21.6 mV at clkbuf_5_0_0_clk_regs (92.34, 21.6)
   SIGNOFF FAIL banian_msd (not signed off): 0 passed; failed: electrical; open: ir, slack, clocks; not run: (the other groups)

The slack, clocks and ir groups read OPEN against the pending rows of run 29; electrical had none.
Port skew passes: the chest window's registers no longer come late (run 29: 57.3 ps). The clock pin
slew misses on four nets only, read with sign-off's TT extraction in a session of its own: the first
copies of the two-part groups ``gen_column[2].gen_part[0]``, ``[1].gen_part[0]``, ``[2].gen_part[1]``
and ``[0].gen_part[1]``, 12 or 13 registers each, at 65.4, 64.3, 64.0 and 62.9 ps. Every part of 6 to 8
registers reads at most 52.0 ps, and the detector's groups on their BUFx12 as before. The VSS drop
sits at the same clock tree buffer as in run 29, on a layout without the ECO's buffers: 3.09% against
3.04%, so those buffers did not cause it. The setup and hold misses are a routed layout's before any
ECO (run 28 read -59.1 ps and -30.2 ps on its own extraction).

Every pin over the slew limit is a BUFx2 input on a gate feed's net: ``gate_delay_477`` and
``gate_delay_523`` hang on ``gate_feed_net_10``. The feeds of trial D, read on the routed database:

.. list-table::
   :header-rows: 1

   * - feed net
     - loads
     - box of its loads, um
   * - ``gate_feed_net_0``
     - 36
     - 71 x 53
   * - ``gate_feed_net_2``
     - 34
     - 69 x 87
   * - ``gate_feed_net_10``
     - 26
     - 136 x 102
   * - ``gate_feed_net_4``
     - 24
     - 49 x 53
   * - ``gate_feed_net_7``, ``_20``
     - 15 each
     - 139 x 91, 75 x 98
   * - the other 16
     - 1 to 13
     - up to 249 x 112 (5 loads)

One feed for all the gates on a tree net was run 23's choice (a feed for each gate had put 28 loads
on a tree net). With the chest window's 16 gates turned into 44, and each gate keeping a
BUFx2, the shared feeds took up to 36 loads.

Trial E: feeds bounded, ECO kept off clock nets
-----------------------------------------------

Two changes follow from the reading above, and are committed with this record:

- ``flow/scripts/cts.tcl``: a feed serves the gates within 40 um of the first one that it took,
  eight at most; a tree net may get several feeds.
- ``flow/scripts/eco.tcl``: the slew split leaves clock nets alone, and says so in its log.

The tree and hold stages of trial E ran on run 28's scan database in a build folder of their own (4
threads for the tree, 8 for the hold sessions). They were not routed in this session.

.. code-block:: text

   Small gated groups: 53, 16 of them cut among 28 gate copies; gates later by -8.3 to 29.2 ps
   Clock gates: 114 of 114 moved to the registers' tree by 49 feeds, 208 delay buffers, 51 tree buffers removed; arrivals -5.6 to 11.8 ps from their own
   Balancing: 1300 delay buffers; registers' mean 565.7 ps
   SRAM channel 0..3: pins at 589.5, 582.3, 600.8 and 586.3 ps against the registers' mean of 566.8 ps
   SS setup: worst slack -36.6 ps, total negative slack -6611.2 ps
   clock report at SS, estimated:
   clk      SS    all registers    17771 pins,  542.5 to  635.6 ps, mean  568.8, skew  93.1
   clk      SS    port registers    892 pins,  544.4 to  596.6 ps, mean  561.7, skew  52.2
   clk      SS    SRAM clock pins     8 pins,  587.0 to  614.4 ps, mean  599.3, skew  27.4
   hold stage: the functional session added 7,278 cells; at its end setup -29.0 ps at SS
   (TNS -2269.2 ps), hold +10.2 ps at SS and +9.9 ps at FF

Every gate now lands within 12 ps of its own arrival, and the functional hold session adds 766 fewer
cells. Against trial D, three figures are worse: the port registers reach 27.8 ps from the mean
(D: 20.4), the SRAM pins come 18 to 46 ps after it (D: at most 10.8; the aim is 20), and the
balancing adds 1,300 delay buffers where D added 761. Two of the SRAM channels are now fed from
gate feed nets, which the branch search counts among the tree's taps. Whether the routed layout
keeps the feeds under the slew limit is not yet known. The next run routes trial E, with the SRAM
branches' taps read first.

Trial F: parts of at most 8 registers
-------------------------------------

Trial E with one more bound from the clocks reading above: once a group is cut, each part holds at
most 8 registers as well as spanning at most 60 um. Tree stage on run 28's scan database, 8 threads,
in a build folder of its own:

.. code-block:: text

   Small gated groups: 53, 16 of them cut among 49 gate copies; gates later by -13.7 to 27.5 ps
   Clock gates: 135 of 135 moved to the registers' tree by 57 feeds, 234 delay buffers, 51 tree buffers removed; arrivals -8.1 to 12.1 ps from their own
   Balancing: 1512 delay buffers; registers' mean 568.7 ps
   SRAM channel 0..3: pins at 592.8, 585.8, 573.2 and 578.3 ps against the registers' mean of 569.0 ps
   SS setup: worst slack -37.7 ps, total negative slack -7626.9 ps
   clock report at SS, estimated:
   clk      SS    all registers    17771 pins,  545.2 to  643.7 ps, mean  572.3, skew  98.5
   clk      SS    port registers    892 pins,  547.4 to  604.7 ps, mean  564.9, skew  57.3
   clk      SS    SRAM clock pins     8 pins,  573.4 to  593.5 ps, mean  583.1, skew  20.1
   hold stage: the functional session added 7,324 cells; at its end setup -31.1 ps at SS
   (TNS -1929.0 ps), hold +10.6 ps at SS and +9.5 ps at FF

The port registers reach 32.4 ps from the registers' mean (the aim 40, the limit 50) and the SRAM pins
1 to 21 ps after it. The register skew grows with each trial (D 88.7, E 93.1, F 98.5 ps) and so does
the balancing's count of delay buffers (761, 1,300, 1,512): each extra feed loads a tree net and slows
the registers below it, which the balancing then matches by delaying the early leaves. These are
placement estimates; the next run routes F's scripts, committed with this record.
