Run 02: first placement, four branches
=======================================

The four-branch netlist of run 01 on the planned outline (308 x 237 um core, eight macros flush with the
north edge in R0/MY pairs), power grid, timing-driven and routability-driven global placement, repair and
detailed placement, with ideal clocks at SS and FF.

.. code-block:: text

   [INFO FLW-0100] core 308.016 x 237.060 um, 73018 um2
   [INFO GPL-0019] Utilization:                    64.983 %
   [INFO GPL-1013] Total timing-driven delta area: 3333.89 (+16.42%)
   [INFO FLW-0301] SS max: worst slack -1417.6 ps, total negative slack -737542.0 ps
   [INFO FLW-0301] FF min: worst slack -7.1 ps, total negative slack -53.1 ps
   place: 2435.23 s, 2949020 kB

The worst paths run from the QR engine's schedule registers (``u_qr.order``) through the operand
selection of a projection lane into a 17-bit product and its accumulation, 2.3 ns of logic with four
BUFx12f wire repeaters where the lane's operands are spread across the band. The detector's multipliers
(rotation 11x12, per-branch 21x13, 1/K 14x17) follow. A registered 21x13 multiplier alone takes 960 ps at
SS in LVT cells, so every multiplier wider than about 8x8 must be split over two cycles, and every
operand selection registered ahead of its multiplier.

The reset ports also failed: ``csr_rst_n`` reached the AXI4-Lite ready outputs through the
synchronizer's test bypass in 176 ps against the 100 ps left by the 1 ns reset bound and the 900 ps
output budget (-76 ps). The outputs are now gated by the reset ports directly (commit ``46bc46d``).

Cell area after placement was 23,632 um2, so with the macros the outline holds 69% where the plan
allows 46%; the outline is resized for the next run.

Not checked in this run: clock tree, routing, the early sign-off run.
