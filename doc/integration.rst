Banian-MSD integration notes
============================

These notes are for the modem's top level, which places four copies of ``banian_msd``, one for each
80 MHz segment. The ports, registers and their behaviour are in the Banian-MSD interface.

Clocks
------

The block takes only ``clk`` at 1.0 GHz. Its AXI4-Lite side runs on ``csr_clk``, which the block makes
from ``clk`` with a clock gate enabled every second cycle, so the top must drive ``csr_phase`` from the
same divider state as its own 500 MHz clock: high in the core cycle that begins with a rising edge of the
500 MHz clock. The AXI4-Lite master must then launch and sample on those edges.

Every port budget of the block counts from the mean arrival of its clock at the block's registers, which
includes the latency from the ``clk`` port through the tree (and, for ``csr_clk``, through the gate). The
top's clock tree must therefore balance its launching and capturing registers to that arrival. The
figure comes with the block's timing views.

Resets and test
---------------

``rst_n`` and ``csr_rst_n`` may assert at any time and are released through synchronizers inside the
block. Both must be asserted after scan shift. In functional operation ``scan_en`` and ``test_mode``
must be held at 0, as the functional constraints assume. In shift mode ``scan_en`` and ``test_mode`` are 1 and
``clk`` runs at 200 MHz. The 16 scan chains are stitched after placement, so their order is part of the
hand-off.

Pins
----

All three streams leave on the long south edge, west to east chest, rxv, llr, each bus stream-major, I
before Q, LSB first, following the channel estimator's and the LDPC front end's bit order. AXI4-Lite,
clock, resets and scan are on the west edge. The order is written in ``flow/pin_order.csv``, which
``flow/scripts/pin_order.py`` generates.

Power
-----

The block's grid reaches M9 with straps for bumps at a 50 um pitch on each rail. Its static IR drop is
judged against 3% of the supply with 3 mW for each active macro; in a hierarchy that share must be taken
from the die's total budget, because the drops of the levels add.

Hand-off
--------

The hand-off views are GDS, LEF, Liberty for SS, TT and FF (written one corner a session), the netlist,
SPEF, the constraints and the pin order, all written by ``make views`` into ``build/banian_msd/views``.
The Liberty views are written without the input driving cell, so the top level sets its own drivers.
They come from the routed database. Until the block is signed off, views written from a build are for
trial integration only.
