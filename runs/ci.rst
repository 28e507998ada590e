CI run time
===========

``make ci`` on a clean clone with an empty build folder and an empty home, ``THREADS=6``, on the shared
15-core machine with other jobs running (load average between 6 and 15). Before is ``3245680``, after
is the change that this record lands with. Both runs passed every check. The times come from a
timestamp on each line of the make output and from ``logs/runtime.txt``, and carry the noise of a
shared machine, about a minute on the whole.

Where the time went
-------------------

Before, placement took 2,247 s of the 3,725, and 1,430 s of it was global placement. The placement
stage runs global placement in its timing-driven mode, and the resizer's repairs inside that mode took
1,178 s of the 1,430:

.. code-block:: text

   18:38:39 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   18:44:37     final |     +1.0% |     296 |    3904 |          1257 |         0
   18:50:40     final |     +3.8% |    3904 |    27132 |         0
   18:52:44 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   18:59:20     final |     -2.1% |   27621 |    15150 |         0
   19:00:30 [INFO GPL-1001] Global placement finished at iteration 453
   19:04:23 [INFO RSZ-0094] Found 1888 endpoints with setup violations.
   19:11:56     final |       0 |    3147 |       30 |      9 |    28 |    +0.0% |   -5.218 | ...

Setup repair to the 50 ps margin took another 507 s. CI judges no timing, and its requirement stops at
global placement. The power grid stage took 355 s, nearly all of it in ``check_power_grid`` (156 s for
VDD and 229 s for VSS in a single-thread session on ``6434494``'s floorplan), and every later stage
waited for it. Synthesis ran twice at once: ORFS makes ``1_2_yosys.v`` and ``1_2_yosys.sdc`` in one
rule, which the parallel make of ``make ci`` ran once for each file. The floorplan checks and the early
run came one after another at the end.

Fix
---

- ``flow/scripts/global_place.tcl`` (``make global-place``) is CI's placement: the placement stage's
  session up to global placement, with the same density and routability mode but not the timing-driven
  mode, then ``detailed_placement`` and ``check_placement``. The legalization is needed because global
  placement leaves cells inside the macro halos. On ``6434494``'s netlist the floorplan check read
  ``FAIL macro_halo: 0 rows and 23 cells within 2.160 um of a macro`` before it and passes after it.
- CI's placement reads the floorplan's database and runs beside the grid stage. Nothing that CI
  judges on the placed database (pins, macros, halos, blockages, routing layers, taps, constraints)
  comes from the grid, and the grid stage must still pass.
- The floorplan check, its bad pin order case and the early run read ``PLACED_DB``, which CI points at
  ``global_place.odb``. Without it they read ``place.odb`` as before, so ``make signoff`` is unchanged.
- ORFS runs with ``-j 1``, so synthesis runs once.
- One make runs every part of CI, with one thread fewer than ``THREADS`` because synthesis and the grid
  stage each hold a core beside the rest. The checks on the placed database start when CI's placement
  ends.

CI's placement still stops on a constraint that names nothing and on an unclean ``check_setup``, with
a wrong name added to the constraints and then with the LLR output delays removed:

.. code-block:: text

   [ERROR FLW-0001] constraints/func.sdc names objects that do not exist
   Warning: There are 295 unconstrained endpoints.
   [ERROR FLW-0002] check_setup is not clean with constraints/func.sdc

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - part
     - before, s
     - after, s
   * - synthesis
     - 853 (two at once)
     - 813
   * - floorplan
     - 32
     - 26
   * - power grid
     - 355, ahead of placement
     - 325, beside placement
   * - placement
     - 2,247 (``place.tcl``)
     - 224 (``global_place.tcl``)
   * - floorplan check and its bad case
     - 21, after placement
     - 17, beside the early run
   * - early run
     - 210, after the floorplan checks
     - 164
   * - function checks (lock, design, bench, coverage, mutants), beside synthesis
     - 568 (6 jobs)
     - 644 (5 jobs)
   * - model tests and four-state simulation with its bad case, beside synthesis
     - 6
     - 6
   * - ``make ci``
     - 3,725
     - 1,231

With CI's placement on the grid stage's database, one step after the other, ``make ci`` took 1,719 s.
The function checks found the same six surviving mutants in every run, and the early run the same
figures (37,430 timed endpoints, 664 of them excepted).

What is left
------------

CI now takes about 21 minutes on 6 threads against the 20 aimed at. Synthesis is 813 to 853 s of it on
one core (ABC alone about 650 s), then the floorplan, CI's placement and the early run in turn. The
default thread count is now 10: ``make ci`` on a clean clone of ``53cf0d0`` with an empty build folder
and an empty home took 1,331 s at that count and passed every check, with a sign-off rtl run of 4 jobs
beside it. CI's placement is not the flow's, so its figures (HPWL,
cell area) say nothing about ``place.odb``, which only ``make place`` and ``make signoff`` build.

A clean clone of ``71fefa7`` with an empty build folder and an empty home passed ``make ci
THREADS=4`` in 1,286 s (21 min 26 s), with the machine's other work at that time being two short
single-session reads.

A clean clone of ``c52fb2e`` with an empty build folder and an empty home passed ``.ci/run`` with
``THREADS=4`` in 642 s (10 min 42 s), on a new machine of the same kind, with the flow's synthesis,
floorplan, grid, placement and clock tree stages of run 28 (10 threads) beside it. Synthesis took
439 s there, and 440 s in the flow's own build, against 813 to 875 s on the earlier machines; CI's
placement took 111 s, the grid stage 172 s and the function checks' mutants 557 s, beside synthesis.
The lock check was not applicable in that clone, which has no locked limits beside it; ``signoff
lock`` in the main checkout passed on the same day.

A clean clone of ``b89a200`` passed ``.ci/run`` with ``THREADS=4`` in 716 s, with a sign-off timing run
of run 28's layout beside it.

A clean clone of ``6f5fd66`` passed ``.ci/run`` with ``THREADS=4`` in 653 s, beside run 30's ECO
sessions (10 threads); a clean clone of ``f79cded`` passed it in 713 s, beside the tree and hold stages
of run 30's trial F in the main build (10 threads).
