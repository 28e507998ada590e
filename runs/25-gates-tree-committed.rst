Run 25: the tree and hold stages of 49ef67a
===========================================

``make hold THREADS=4`` in a clean clone of ``49ef67a``, with run 20's synthesis, floorplan, grid,
placement and scan stages copied in by their content stamps, so that only the tree and hold stages ran.
It is run 23's trial 4 as committed: the gates on the registers' tree with the five rounds, the SRAM
feeds' strings, the scan flops free to resize, repair without its last sweep, and the hold stage's
wires estimated after the constraints (which, as run 26 found for the clock report, changes no
figure).

.. code-block:: text

   Clock gates: 86 of 86 moved to the registers' tree by 16 feeds, 63 delay buffers, 51 tree buffers removed; arrivals -25.9 to 21.5 ps from their own
   Balancing: 892 delay buffers; registers' mean 557.4 ps
   SRAM channel 0: ... pins at 565.9 ps against the registers' mean of 562.6 ps
   SRAM channel 1: ... pins at 577.6 ps against the registers' mean of 562.6 ps
   SRAM channel 2: ... through 1 delay buffers, pins at 557.8 ps against the registers' mean of 562.6 ps
   SRAM channel 3: ... pins at 565.1 ps against the registers' mean of 562.6 ps
   SS setup: worst slack -51.2 ps, total negative slack -11079.9 ps
   after, func at FF: setup 161.2 ps (TNS 0.0 ps), hold 8.1 ps (TNS 0.0 ps), 178237 cells
   after, func at SS: setup -53.9 ps (TNS -5217.0 ps), hold 9.4 ps (TNS 0.0 ps), 178239 cells

The port-fed gates (chest, rxv slots, LLR buffer) came within 9 ps of their own arrival. Read again
in the script of run 23, the worst register-to-register path is
-36.5 ps (a QR lane's ``dot_re_re_low``) and the chest gates' enables are the worst of all at -53.9 ps,
against -11.1 ps on run 21's database:

.. list-table:: Chest gate enable at SS, ``chest_tvalid`` to ``gen_column[0].gen_part[1]``
   :header-rows: 1

   * - part
     - run 21
     - run 25
   * - port reference (registers' mean, late)
     - 577.0 ps
     - 601.6 ps
   * - gate clock (early)
     - 398.0 ps
     - 391.6 ps
   * - gate setup (ICGx1)
     - 66.7 ps
     - 82.1 ps
   * - slack
     - -11.1 ps
     - -53.9 ps

The registers' mean came about 20 ps later with the balancing, and the gate's setup grew with the
slower clock edge of a feed that drives 13 chest gates. A gate sits at the root of its group's
subtree, so its clock comes ahead of its registers by that subtree. Run 26 hangs the small groups on one
buffer, which moves their gates later.

The stage figures use the hold stage's own reading. Not routed.
