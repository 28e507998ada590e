Run 24: synthesis trials for the paths long in logic
====================================================

The worst paths of runs 20 and 21 spend 880 to 950 ps of the 1,000 ps period in cells. Two synthesis
settings were tried in build folders of their own, each against run 20's synthesis of the same RTL
(``a7436da``), and read at SS on the synthesized netlist with ideal clocks and no wires. The figures
below count the endpoints within 150 ps of failing and the delay from the launch clock pin to the
endpoint.

.. list-table:: Synthesized netlists at SS, ideal clocks, no wires
   :header-rows: 1

   * - setting
     - area, cells
     - worst delay
     - endpoints over 750 / 800 ps
   * - run 20 (ABC's target is the period)
     - 45,641.3 um2, 149,779
     - 857.3 ps (QR lane's ``u_norm.part_re``)
     - 941 / 255
   * - ABC's target at 800 ps (``ABC_CLOCK_PERIOD_IN_PS``)
     - 45,641.3 um2, 149,779
     - the same netlist
     - 941 / 255
   * - Booth multipliers (``SYNTH_ARGS = -noabc -booth``)
     - 46,051.5 um2, 155,147
     - 846.6 ps (branch's ``u_distance.q``)
     - 478 / 144

ABC's speed script gave the same netlist, cell for cell, at an 800 ps target, so the depth is not
slack that ABC gives back for area. Booth encoding halves the partial products of every multiplier
and removed the products from the worst list (the branches' ``m2`` and ``m3``, the rotation's parts),
for 0.9% more area. The worst path is then the branch's distance: ``wide_sum`` into a three-operand
26-bit sum and its saturation (27 cells at SS).

The Booth netlist was placed (``make scan`` on 4 threads, 1,648 s): -21.0 ps at SS with ideal clocks
(TNS -292 ps) against run 20's -14.8 ps (TNS -49.5 ps), again stopped at 500 iterations. Its tree stage
with the rounds of the gates' strings that followed run 23 put the chest gates within 10 ps of their
own arrival and the SRAM pins 2 ps before to 22 ps after the mean. Its first attempt stopped with the
abort in repair's last sweep (run 23), and the second ended at -149.8 ps, led by the rxv slot gates'
enables (``rxv_tvalid`` to ``u_context.gen_slot[1]``, -149.8 ps), whose gates the rounds left up to
44 ps early, and then the distance registers at -103.8 ps. The trial was stopped there, before the hold
stage.

Neither setting is taken. The ABC target changes nothing, and Booth's gain at synthesis did not show
at placement or after the tree, where the repair's 500-iteration bound and the clock tree decide the
figure. The distance path needs a change of its own in the RTL or in the way its sum is mapped.
