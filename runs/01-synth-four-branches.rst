Run 01: first synthesis, four branches
=======================================

The first ORFS synthesis of the whole RTL (commit ``edb44fe``, ``NUM_BRANCHES`` = 4) at the slow corner,
with LVT, RVT and SLVT cells and ABC mapping for a 1000 ps target.

.. code-block:: text

   === banian_msd ===
      153806 4.63E+04 cells
      Chip area for module '\banian_msd': 46343.765720
       16533 4.82E+03   DFFHQNx1_ASAP7_75t_L
          97   25.457   ICGx1_ASAP7_75t_R
   synth: 1308.69 s, 835952 kB

Without the 27,097 um2 of macros the logic is about 19,250 um2, and 10,600 of the cells are buffers.
The plan's first estimate was 50,000 placed cells and 6,500 um2 of logic. The unit syntheses show where
the difference lies: the QR engine alone maps to about 60,000 cells (29 multipliers of 11 to 17 bits,
seven tones in flight) and the detector to about 48,000 at four branches (31,000 at two). A registered
13x13 multiplier is about 1,000 ASAP7 cells, four times the plan's allowance.

Decision: the branch count is set from this count, as the plan asks, to the value nearest 50,000 placed
cells. Every value from 2 to 8 lies above it, so ``NUM_BRANCHES`` is 2.

.. list-table::
   :header-rows: 1

   * - branches
     - cells, whole block
     - source
   * - 4
     - 153,806
     - this run
   * - 2
     - about 137,000
     - this run less the detector unit's difference of 17,000 cells (unit synthesis); measured in run 03
   * - 8
     - about 190,000
     - this run plus the detector unit's difference of 37,000 cells (unit synthesis)

With two branches most LLRs of the larger constellations are clipped, because the two candidates differ
in one or two bits of a stream and every other bit has no counter-candidate. The generated cases clip 92%
of their LLRs at two branches.
