# Banian-MSD

Banian-MSD is the 4x4 MIMO symbol detector of one 80 MHz segment of a Wi-Fi 7 client modem. For each
tone it runs a sorted QR decomposition of the channel once per packet, keeps Q, R, the reciprocal
diagonals and the detection order in eight `fakeram7_2048x39` SRAMs, and detects every data symbol with
a list of candidate branches and max-log LLRs, BPSK to 4096-QAM. It is one flat ASAP7 block,
`banian_msd`, to be closed at 1.0 GHz at SS, 0.63 V, 100 C.

![Routed layout, run 31](runs/figures/route-run31.png)

The design is specified in the Banian-MSD specification, its ports and registers in the Banian-MSD
interface, and its review in the Banian-MSD design review, all under `doc/`. The NumPy reference model
is `model/msd_model.py`, and `runs/` records every run that decided something.

## Status

**Not signed off.** The last whole sign-off run is run 31 (`make signoff THREADS=10 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record` at `57a2a54`, on a layout built from an empty build folder with the RTL of
`2107c80`): no verdict yet. The command's routing, levels, goals, faults and record groups had not ended when this landed, 90 minutes into the run; every group that ended passed but slack and ir (both open). Its figures are below, in the targets table and in `signoff/pending`.

Run 31 carries three repairs, each with a test that failed before it:

- **Tag reuse.** On every start or release of the held channel the QR engine now drops every tone in
  its slots (`flush`), and the tone store empties its buffer and scoreboard as before. Before, a
  channel that took the tag of a channel still in the engine was detected with that channel's late
  tones (stream 0, LLR 0 read -31 where the model gives 31). The bench test `tag_reuse` covers one,
  two and three one-beat channels between two channels tagged 12.
- **Reset handshakes.** The chest and rxv handshakes are formed from flops of `clk` alone, the reset
  ports gate only the ready and valid outputs, and the synchronizers' cleared flops drive only their
  third flop. Before, the core synchronizer's cleared second flop reached 83 registers and 19 clock
  gate enables. The new check `make async-reset-cone` holds the synthesized netlist to this (and
  fails on the previous RTL's netlist and on its bad case). A beat offered while its ready is high
  in the cycle of the assertion is refused at the port and counted by the block, which the
  interface now says and the bench's `core_reset` test reads.
- **scan_en timed in shift.** The shift constraints hold only `test_mode`, so the paths from
  `scan_en` to the scan flops' SE pins, the clock gates' test enables and the `scan_out` gates are
  timed for setup and hold at 5 ns. The port-to-port path to `scan_out` gets two cycles, which the
  scan shift simulation asserts. CI's early run on the unstitched placement cannot match that
  exception, and an `early/` row in `signoff/pending` says so.

Run 31 (`make eco THREADS=10` from an empty build folder): synthesis to the scan stage in 22
minutes, the tree stage 352 s, routing 5,240 s (40.1 GB) with 0 violations and 0 antenna at 46%
(49,415 um2), the ECO's eight sessions 24 minutes (198 cells added), and its route 3,370 s (41.2 GB) to
0 violations after two attempts stopped on DRT-1231 at SE pins (615 s and 826 s). The whole run read:

- setup -33.3 ps at SS in func on 13 of 36,300 endpoints (TNS -182 ps): `rxv_tvalid` into the enables
  of the context slots' clock gates, whose clock pins come about 230 ps before the registers' mean that
  the 450 ps port budget counts from; met at TT and FF, and in shift with `scan_en` timed (its worst
  path, into a clock gate's test enable, arrives 587 ps after the port at SS, +1,545 ps of slack);
- hold -4.7 ps at SS, -1.8 ps at TT and -3.5 ps at FF in func (and -4.4 to -2.6 ps in shift) on
  `chest_tdata[74]` into `u_chest_in.h_matrix`, at most 9 endpoints;
- electrical passes every item (run 30's slew misses on the gate feeds are gone), as do bench (15
  runs), coverage, mutants, gate-level simulation, rtl, equivalence, DRC, LVS, power, grid, crossings,
  corners and parasitics;
- every clocks item passes (run 30's clock pin slew and run 29's port skew misses are gone), and
  exceptions, constrained, sdc, placement and macros pass;
- static IR drop on VSS 3.20% against 3% (22.4 mV at `clkbuf_6_0_0_clk_regs`, a clock tree buffer at
  (107.9, 15.1) um), VDD passes.

The figures here come from run 31 unless a row names another run. Earlier layouts are described in
their run records: run 17 (the whole run on run 16's layout), run 20 (placement and synthesis), run
28 (the flow's stages), run 29 (the ECO of `726edfb` and its whole run) and run 30 (the tree stage's
gate copies).

**RTL freeze: `cc66e05`.** Three changes followed it, each with its report: the register comparison's
constant bit (run 17's rtl group), the chest input's clock gates (run 17's setup on their enable) and
the QR flush and reset handshakes of `2107c80` (run 31).
The outline is fixed with it (`c999720`) and held by the goal `die_area_um2` (at most 111,210 um2):
core 375.300 x 288.630 um (108,323 um2, 1.30:1), die 379.620 x 292.950 um, sized from the area after
the clock tree and hold repair for 46%. Run 28 routed at 46% (49,502 um2) and stands at 46% after
its ECO (49,532 um2).

| target | specification | measured | source |
|---|---|---|---|
| detection throughput | 8 cycles a tone | 8.000 | bench, workload run (runs 14, 15) |
| QR throughput | 16 cycles a tone | 16.000 | bench, workload run (runs 14, 15) |
| latency, rxv to llr | at most 40 cycles | 35 | bench, all runs (runs 14, 15) |
| LLRs bit-exact to the model | every beat | Run 31: every beat of the twelve bench runs (`tag_reuse` added), and in the gate-level simulation of the ECO layout. every beat of eleven runs, in RTL and on the routed netlist | bench and gate-level simulation (runs 14, 17) |
| coverage | 90% of lines and branches | 99.8% of lines (1,388 of 1,391), 99.8% of branches (528 of 529) | signoff coverage (runs 15, 17) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants (runs 14, 15, 17) |
| no control output unknown after reset | four-state simulation | passes; fails on the bad-reset case | `scripts/four_state_sim.sh` (runs 14, 15) |
| setup at SS, placed | within 5% of the period (-50 ps) | -14.8 ps (TNS -49.5 ps), ideal clocks, repair stopped at its 500-iteration bound (run 15: -3.5 ps) | run 20, `a7436da` |
| setup, routed, extracted | no negative slack | Run 31 (whole run): -33.3 ps at SS in func on 13 of 36,300 endpoints (TNS -182 ps), `rxv_tvalid` into the context slots' clock gate enables; met in shift with `scan_en` timed. Run 30 (routed layout before its ECO, `--only`): -42.4 ps at SS on 269 endpoints (TNS -3.17 ns); its ECO was not routed. Run 29 (whole run): -18.0 ps at SS in func on 19 of 36,246 endpoints (TNS -129.6 ps): 14 chest gate enables from `chest_tvalid`, and -0.3 to -2.7 ps on the QR argmin, branch 1's energy, a QR projection and `chest_tvalid` into `channel_failed`; met at TT and FF and in shift. Run 28 (`--only`): -7.3 ps at SS (branch 1's distance sum, which passes in run 29). Run 17: -89.9 ps at SS | signoff slack, runs 17, 28, 29 and 30 |
| hold, routed, extracted | no negative slack | Run 31 (whole run): -4.7 ps at SS, -1.8 ps at TT, -3.5 ps at FF in func, -4.4 ps at SS in shift, `chest_tdata[74]` into `u_chest_in.h_matrix` (at most 9 endpoints). Run 30 (routed layout before its ECO, `--only`): -19.9 ps at SS, -20.1 ps at TT, -19.8 ps at FF, a scan link into the LLR buffer. Run 29 (whole run): -7.8 ps at FF in func (28 endpoints) and -7.7 ps in shift (32), `chest_tdata` and the QR's input registers into `u_chest_in.h_matrix`, whose clock the ECO's clock step made later; in shift also `s_axil_araddr` and `s_axil_awaddr` into the CSR block (-5.8 ps); -2.0 ps at SS and -2.5 ps at TT on a scan link into `h_matrix[78]`. Run 28 (`--only`): func met at every corner, shift -5.9 ps at FF. Run 17: -39.7 ps at FF | signoff slack, runs 17, 28, 29 and 30 |
| SLVT share | at most 35% of cells | 8.3% of 170,727 cells | `make vt-share`, run 16 |
| utilization | 46% at about 1.3:1 | Run 31: 46% routed (49,415 um2). 46% after run 29's ECO (49,543 um2; the floorplan check reads 45.7% of the core on that layout); 46% routed in run 28 (49,502 um2); 46.0% routed on the 375.3 x 288.63 um core (1.30:1) in run 16 | floorplan check and sign-off placement, runs 16 and 29; run 28 |
| cells | about 150,000 synthesized, at most 300,000 | 149,779 synthesized (run 20); 177,722 routed in run 28, with 6,867 hold cells; 178,006 after run 29's ECO, 284 of them added by it (run 16: 170,727 routed, with 15,211 hold buffers) | runs 16, 20, 28, 29 |
| pins | written order, south and west | held by the floorplan check on the routed design | run 16 |
| routing layers | signals M2 to M7, M8/M9 grid | global route without overflow (11.3% of the resources used, runs 16 and 22); detailed route 0 violations (runs 16, 22); sign-off finds no net above M7 (run 17) | runs 16, 17, 22 |
| DRC | clean | Run 31: sign-off DRC passes on the ECO layout; router and ECO route 0 violations, antenna 0. sign-off DRC and routing pass on run 29's ECO layout (the deck on 228 of the die's 1,140 windows); ECO route 0 violations, antenna 0 (run 29); router 0 violations, antenna 0 (runs 16, 22, 28, 30) | runs 16, 22, 28, 29 |
| LVS | clean | Run 31: passes. passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | runs 17 and 29 |
| static IR drop | at most 3% per rail, fed at the M9 bumps | Run 31 (whole run): VSS 3.20% (22.4 mV at `clkbuf_6_0_0_clk_regs`, (107.9, 15.1) um), VDD passes. Run 30 (routed layout before its ECO): VSS 3.09% at the same clock buffer, VDD passes. Run 29: VDD 2.75% (19.3 mV) passes, VSS 3.04% (21.3 mV at a clock tree buffer beside the chest window) misses. Run 17: VDD 2.64%, VSS 2.84% | signoff ir, runs 17, 29 and 30 |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passes sdc, constrained and exceptions | run 15 |
| power | on the workload at 1 GHz | 112.1 mW at TT on run 29's ECO layout (run 17: 111.4 mW; SRAMs 46.7, clock 16.4, leakage 1.3 mW) | signoff power, runs 17 and 29 |
| slew, capacitance | Liberty's and the SDC's limits | Run 31 (whole run): every electrical item passes. Run 30 (routed layout before its ECO, `--only`): slew 404.3 ps at SS against 320 on 24 inputs of the tree stage's gate feeds and 369.1 ps on 9 signal pins; capacitance passes. Run 29: every electrical item passes (13 of 13) in run 29's whole run, as in run 28's `--only` run (slew worst 303.5 ps at SS against 320, capacitance 15.0 fF against 23.0). Run 17: 98 pins over 320 ps at SS | signoff electrical, runs 17, 28, 29 and 30 |
| clock tree | ports within 50 ps of the mean arrival; clock pin slew at TT at most 60 ps | Run 31 (whole run): every clocks item passes, port skew and clock pin slew at TT among them. Run 30 (routed layout before its ECO, `--only`): port skew passes; clock pin slew 65.4 ps at TT on 42 pins, four gate copies' parts of 12 or 13 registers. Run 29: clock pin slew passes at TT in both modes; port skew 57.3 ps at SS on 18 of 892 port registers (the chest window's, `h_matrix[13]` at 550.8 ps against a mean of 493.5 ps), met at TT and FF. Run 28 (`--only`): port skew 36.1 ps at SS, clock pin slew 116.2 ps at TT on 244 pins. Run 17: port skew 54.8 ps, clock slew 41.1 ps | signoff clocks, runs 17, 28, 29 and 30 |
| register comparison with the RTL | proved | Run 31: passes on the ECO layout (7 of 7 items). passes on run 29's routed ECO layout (7 of 7 items; 57 of 55,068 compare points on 20,000 random cycles) and on run 20's synthesis (18,111 of 18,168 registers proved, 424 of 424 SRAM inputs). Run 17: 5,228 registers and 91 SRAM inputs differed | signoff rtl, run 29; run 20's `synth.odb`, `a7436da` |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit;
the testbench with bit-exact LLRs, throughput and latency; coverage and mutants (the six survivors
traced and kept, none reachable at the ports); the four-state simulation; constraints by mode; the
floorplan, power grid, placement, scan, clock tree and hold stages; routing of the frozen RTL on the
frozen outline to a GDS with no router or antenna violation at 46% (runs 16, 28), and the ECO's route
to 0 violations (run 29); `make signoff` end to end with its verdict (runs 17 and 29); the hand-off
views from the judged layout and the integration notes; CI within its 20 minutes (713 s at 4 threads on a clean clone of `f79cded`, beside the tree and hold stages). In run 29's whole run these groups
pass: lock, design, size, structure, bench, coverage, equivalence, mutants, crossings, placement,
gate-level simulation of every bench run, power grid, LVS, macros, rtl, DRC (on the windows its deck
drew), power, electrical, parasitics, corners, exceptions, constrained, sdc, routing and goals. The
project's own checks pass on run 29's ECO layout, and those with a bad case fail on it: the
four-state simulation, the scan shift simulation through all 16 chains, the SLVT share, the
floorplan check (utilization, pin order, macros, scan chains) with its pin-order and utilization bad
cases, and the clock report.

Open, each in `signoff/pending` and `runs/`:
- slack (run 31, whole run): setup -33.3 ps at SS on 13 endpoints, `rxv_tvalid` into the context
  slots' clock gate enables (the gates' clock pins about 230 ps before the registers' mean that the
  port budget counts from); hold -4.7 ps at SS and -3.5 ps at FF on `chest_tdata[74]` into the chest
  window, a stream input whose hold the ECO repairs in its functional steps and reads higher than
  sign-off (design review C-11);
- ir: VSS 3.20% against 3% in run 31 (3.04% and 3.09% in runs 29 and 30), each time at a clock tree
  buffer near the south edge; the cause is not traced. The VSS bump pads start at y = 38.5 um and the
  VDD pads at 13.5 um, which is one lead to read next;
- every ECO route stops on a scan flop's SE pin without an access point
  (DRT-1231) one to two times before a fresh-session attempt routes it (run 31: two stops, 24 minutes);
- CI's early run cannot match the two-cycle `scan_en` to `scan_out` exception on the unstitched
  placement, and its `early/` row in `signoff/pending` keeps the early verdict PARTIAL;
- the ECO's slew repair buffered a clock net in run 30 (a gate feed); it now leaves clock nets alone,
  and a clock net over the limit is the tree stage's to fix;
- the paths that are long in logic (cells 820 to 940 ps of the 1,000 ps period, runs 20, 21 and 28)
  are not re-pipelined. Run 29's clock delays cleared branch 1's distance sum; the QR argmin still
  misses by 2.7 ps at SS. The worst QR normalize path lost 60 ps between the hold stage's estimate
  and the routed extraction (run 28), which the ECO recovered;
- the ECO's session readings differ from one session to the next by up to 30 ps, in both directions
  (runs 28, 29), and from sign-off's by up to 31 ps on port paths (run 29), so only sign-off tells
  where it ended;
- the ECO route's own timing report loads SS, TT and FF in one session and reads hold that the
  one-corner readings do not (-171.2 ps at FF in run 29); it is not used;
- about 5,500 of the hold cells sit on scan links, because the chains are stitched by location before
  the tree; ordering the links after the tree is not done;
- placement repair stops at its 500-iteration bound (-14.8 ps against its 50 ps margin, runs 20, 28);
- the cell count is about three times the first estimate of 50,000, so the branch count is 2;
- `make signoff` from an empty build folder: on run 28's machine synthesis to the hold stage took
  40 minutes on 10 threads, routing 68 minutes (38.2 GB), the ECO's sessions 22 minutes and its
  detailed route 99 minutes with one retry (41.0 GB); in run 29 the ECO's sessions took 24 minutes,
  its route 85 minutes with one retry (40.0 GB), the views 7 minutes and the whole run 1 h 39 min at
  `-j 12`, so routing, the ECO and sign-off do not fit one session after a change to the tree stage
  (run 30: tree 501 s, hold stage 697 s, routing 4,616 s and 39.9 GB on 10 threads);
- OpenROAD aborted twice in repair's last sweep once the scan flops were free to resize (runs 23,
  24); repair now skips that sweep.

The block is flat, so no flat timing across levels is needed.

## Building and testing

The test command is `make ci`. It runs the model's tests, the four-state simulation (and its bad-reset
case), the asynchronous reset cone check on the synthesized netlist (and its bad case), and the sign-off command's lock, design, bench, mutant and coverage checks beside synthesis and
the flow through global placement, then the floorplan check (and its check on a bad pin order) and
`signoff run --early` on the placed database. CI's placement (`make global-place`) is the placement
stage's session up to global placement, without its timing-driven mode and then legalized. It places
the floorplan's database beside the power grid stage, whose supply checks must pass as well.
`make ci-flow` runs the flow's part alone. CI took 640 s at 4 threads on a clean clone of `6c33454`
(synthesis about 400 s of it, on one core), with the routing stage running beside it; on earlier machines,
whose synthesis took 813 to 875 s, it took 1,286 to 1,331 s (see the CI run time record in `runs/`).

`make signoff` builds every stage from a clean checkout to GDS and the hand-off views, then runs the
whole sign-off in the background (`SIGNOFF_JOBS` jobs, `THREADS` by default) and the project's own
checks beside it (four-state simulation, asynchronous reset cone, scan shift simulation, SLVT share, clock report, floorplan and
scan targets on the routed database, each with its bad case where it has one), and fails if any of
them fails. `SIGNOFF_ARGS=--record` makes the whole run write `runs/signoff.csv`, the figures that the
record check holds later runs to (run 29 wrote the committed file; `make signoff-record` runs the
command alone with it). A stage is rebuilt when the content of its inputs changes, not their dates. In
run 16 (`make signoff THREADS=10` from an empty build folder) synthesis to the clock tree took 76
minutes and routing 3 h 31 min, detailed routing alone 3 h 12 min and 39 GB; in run 17 the views took
14 minutes and the whole sign-off run 3 h 45 min with `SIGNOFF_JOBS=12`, its processes holding about
30 GB at most (the command 15.5 GB and one routing strip 14 GB, as read with ps).
The routing stage needs most of a 48 GB machine's memory, so nothing else of size should run beside it.
`make eco` runs the ECO on the routed database in eight sessions (setup and slew at SS, clock nets
left alone, then clock delays for the registers that still miss; hold at SS and FF together; csr_clk's
hold at FF and at SS; the shift mode's setup on the reset ports' 1 ns bound and its hold with SS, TT and FF loaded, then the paths from the ports
that only shift times so (the AXI4-Lite, test and scan inputs) again to 25 ps; hold at TT; setup at SS;
setup and hold at SS and FF, then legalisation and the global route of the changed nets), and routes the changed nets in detail, each retry after DRT-1231 in a new session. `make signoff` judges the ECO's layout; `LAYOUT=final` judges the routing
stage's instead, for the views, the own checks and the whole run alike. `make views` writes the
hand-off views from the same layout, as the Banian-MSD integration notes describe.

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
