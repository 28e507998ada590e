Run 03: synthesis at two branches, after pipelining
=====================================================

Two syntheses of the two-branch RTL, one after the first pipelining of the multipliers (commit
``9db993a``) and one after the QR engine's eighth slot and sliced products (commit ``ba9f2c9``), both on
the same flow settings as run 01.

.. code-block:: text

   9db993a:  146950 4.54E+04 cells     Chip area 45359.338700     17485 DFFHQNx1_ASAP7_75t_L
   ba9f2c9:  152656 4.59E+04 cells     Chip area 45927.521300     17870 DFFHQNx1_ASAP7_75t_L
             11257 buffers, 19641 SLVT cells (12.9%)
   synth: 871.67 s, 839952 kB

.. list-table:: Cells for each branch count tried
   :header-rows: 1

   * - branches
     - cells
     - logic area, um2
     - commit
   * - 4
     - 153,806
     - 19,247
     - ``edb44fe`` (run 01, before pipelining)
   * - 2
     - 146,950
     - 18,262
     - ``9db993a``
   * - 2
     - 152,656
     - 18,830
     - ``ba9f2c9``

Pipelining the QR engine's products for 1.0 GHz cost about 5,700 cells, more than the two branches
saved. The block stays near three times the planned 50,000 cells, with the QR engine about half of it,
and the sign-off bar on the synthesized netlist (1.5 times the locked 100,000, buffers aside) leaves
about 6% of room.
