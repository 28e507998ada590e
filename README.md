# Banian-MSD

Banian-MSD is the 4x4 MIMO symbol detector of one 80 MHz segment of a Wi-Fi 7 client modem. For each
tone it runs a sorted QR decomposition of the channel once per packet, keeps Q, R, the reciprocal
diagonals and the detection order in eight `fakeram7_2048x39` SRAMs, and detects every data symbol with
a list of candidate branches and max-log LLRs, BPSK to 4096-QAM. It is one flat ASAP7 block,
`banian_msd`, to be closed at 1.0 GHz at SS, 0.63 V, 100 C.

![Routed layout, run 32](runs/figures/eco2-run32.png)

The design is specified in the Banian-MSD specification, its ports and registers in the Banian-MSD
interface, and its review in the Banian-MSD design review, all under `doc/`. The NumPy reference model
is `model/msd_model.py`, and `runs/` records every run that decided something.

## Status

**Not signed off.** The last whole sign-off run is run 32 (`make signoff THREADS=10 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record` at `8696575`, on the `eco_vt` layout): SIGNOFF FAIL, 26 groups passed and
every item of every judged check passed, setup, hold and IR drop among them. The two groups that
failed, slack and ir, failed only on their own pending rows, which the run read at its start and which
no longer matched a miss ("nothing fails under the pending row: remove the row"). The rows are removed
in the commit that carries this README. levels, faults and record have nothing to judge (N/A); the run
took 5,532 s. A whole run without those rows has not been made yet, so the block is not signed off.

Run 32 kept run 31's layout (the RTL of `2107c80` with its three repairs: the QR flush on a change of
the held channel, the reset handshakes from flops of `clk` alone, and `scan_en` timed in shift) and
added three steps after its ECO:

- **A second ECO round** (`make eco2`) on the ECO's routed layout, read with that layout's own
  extraction. The ECO's route had moved wires beside its cells, so its sessions read hold at +5.0 ps
  where the layout missed by 4.7 ps (`chest_tdata[74]`, whose port net went from 15.8 to 10.9 fF). Its
  first step moves the input buffer of each port that misses setup to its pin: `rxv_tvalid`'s buffer
  stood 101 um away, so the constraints' BUFx2 drove the whole wire, and the context slots' clock gate
  enables missed by 33.3 ps. 11 cells, 105 nets routed again, 0 violations.
- **Top straps** in that round's route: a VSS and VDD pair midway between the grid stage's own on M8
  and M9, which carry no signals. The static drop went from 3.20% to 1.43% on VSS and from 2.67% to
  1.11% on VDD.
- **Threshold voltage swaps** (`make eco_vt`): the second round's route read -10.6 ps at SS on four
  QR projection endpoints, and 62 combinational cells on their paths went to SLVT, which keeps every
  wire.

The whole run read setup +6.0 ps at SS (func), hold +4.7 ps at FF, port skew 30.6 ps at SS against 50,
clock pin slew 41.5 ps at TT against 60, slew and capacitance within limits at every corner, VSS drop
1.43% and VDD 1.11% against 3%, power 112.4 mW at TT, and routing, DRC and LVS clean.

The figures here come from run 32 (`8696575`) unless a row names another run. Earlier layouts are
described in their run records: run 17 (the whole run on run 16's layout), run 20 (placement and
synthesis), run 28 (the flow's stages), run 29 (the ECO of `726edfb` and its whole run), run 30 (the
tree stage's gate copies) and run 31 (the repaired RTL's layout and its ECO).

**RTL freeze: `cc66e05`.** Three changes followed it, each with its report: the register comparison's
constant bit (run 17's rtl group), the chest input's clock gates (run 17's setup on their enable) and
the QR flush and reset handshakes of `2107c80` (run 31).
The outline is fixed with it (`c999720`) and held by the goal `die_area_um2` (at most 111,210 um2):
core 375.300 x 288.630 um (108,323 um2, 1.30:1), die 379.620 x 292.950 um, sized from the area after
the clock tree and hold repair for 46%. Run 31 routed at 46% (49,415 um2) and stands at 46% after its
second round (49,445 um2).

| target | specification | measured | source |
|---|---|---|---|
| detection throughput | 8 cycles a tone | 8.000 | bench, workload run (runs 14, 15) |
| QR throughput | 16 cycles a tone | 16.000 | bench, workload run (runs 14, 15) |
| latency, rxv to llr | at most 40 cycles | 35 | bench, all runs (runs 14, 15) |
| LLRs bit-exact to the model | every beat | Run 32: every beat of the fifteen bench runs in RTL, and of the 24 gate-level runs on the `eco_vt` layout | signoff bench and gatesim (runs 14, 17, 32) |
| coverage | 90% of lines and branches | 99.8% of lines (1,388 of 1,391), 99.8% of branches (528 of 529) | signoff coverage (runs 15, 17) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants (runs 14, 15, 17) |
| no control output unknown after reset | four-state simulation | passes; fails on the bad-reset case | `scripts/four_state_sim.sh` (runs 14, 15) |
| setup at SS, placed | within 5% of the period (-50 ps) | -14.8 ps (TNS -49.5 ps), ideal clocks, repair stopped at its 500-iteration bound (run 15: -3.5 ps) | run 20, `a7436da` |
| setup, routed, extracted | no negative slack | Run 32 (whole run, `eco_vt` layout): +6.0 ps at SS in func (`wide_sum[1][33]` of branch 0), +141.5 ps at TT, +205.4 ps at FF; shift +29.8 ps at SS. Run 31: -33.3 ps at SS (`rxv_tvalid` into the context slots' gate enables); run 29: -18.0 ps; run 17: -89.9 ps | signoff slack, runs 17, 29, 31, 32 |
| hold, routed, extracted | no negative slack | Run 32 (whole run): +5.2 ps at SS, +5.4 ps at TT, +4.7 ps at FF in func and in shift. Run 31: -4.7 ps at SS (`chest_tdata[74]`); run 29: -7.8 ps at FF; run 17: -39.7 ps at FF | signoff slack, runs 17, 29, 31, 32 |
| SLVT share | at most 35% of cells | 8.3% of 170,727 cells | `make vt-share`, run 16 |
| utilization | 46% at about 1.3:1 | Run 32: 46% after the second round (49,445 um2); run 31: 46% routed (49,415 um2); 46.0% routed on the 375.3 x 288.63 um core (1.30:1) in run 16 | router report, floorplan check and sign-off placement, runs 16, 31, 32 |
| cells | about 150,000 synthesized, at most 300,000 | 149,779 synthesized (run 20); 177,722 routed in run 28, with 6,867 hold cells; 178,006 after run 29's ECO, 284 of them added by it (run 16: 170,727 routed, with 15,211 hold buffers) | runs 16, 20, 28, 29 |
| pins | written order, south and west | held by the floorplan check on the routed design | run 16 |
| routing layers | signals M2 to M7, M8/M9 grid | global route without overflow (11.3% of the resources used, runs 16 and 22); detailed route 0 violations (runs 16, 22); sign-off finds no net above M7 (run 17) | runs 16, 17, 22 |
| DRC | clean | Run 32: sign-off DRC (on 228 of the die's 1,140 windows) and routing pass on the `eco_vt` layout; the second round's route 0 violations, antenna 0 | signoff drc and routing, runs 29, 32 |
| LVS | clean | Run 32: passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | signoff lvs, runs 17, 29, 31, 32 |
| static IR drop | at most 3% per rail, fed at the M9 bumps | Run 32 (whole run): VSS 1.43% (10.0 mV at `clkbuf_6_0_0_clk_regs`), VDD 1.11% (7.8 mV), with the second round's top straps. Run 31: VSS 3.20%, VDD 2.67% on the grid stage's mesh alone | signoff ir, runs 17, 29, 31, 32 |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passes sdc, constrained and exceptions | run 15 |
| power | on the workload at 1 GHz | 112.4 mW at TT on the `eco_vt` layout (run 32; run 17: 111.4 mW, SRAMs 46.7, clock 16.4, leakage 1.3 mW) | signoff power, runs 17, 32 |
| slew, capacitance | Liberty's and the SDC's limits | Run 32 (whole run): 13 of 13 items pass; worst slew 303.6 ps at SS against 320, capacitance 12.6 fF against 23.0. Run 30: 404.3 ps on the gate feeds; run 17: 98 pins over 320 ps | signoff electrical, runs 17, 30, 32 |
| clock tree | ports within 50 ps of the mean arrival; clock pin slew at TT at most 60 ps | Run 32 (whole run): port skew 30.6 ps at SS, 24.3 at TT, 20.6 at FF; clock pin slew 41.5 ps at TT; 13 of 13 items pass. Run 29: port skew 57.3 ps; run 28: clock pin slew 116.2 ps | signoff clocks, runs 28, 29, 32 |
| register comparison with the RTL | proved | Run 32: passes on the `eco_vt` layout (7 of 7 items; 56 of 55,068 compare points rest on 20,000 random cycles). Run 17: 5,228 registers and 91 SRAM inputs differed | signoff rtl, runs 17, 29, 32 |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit;
the testbench with bit-exact LLRs, throughput and latency; coverage and mutants (the survivors traced
and kept, none reachable at the ports); the four-state simulation and the asynchronous reset cone
check; constraints by mode; the floorplan, power grid, placement, scan, clock tree, hold, routing, ECO,
second-round and swap stages; the hand-off views from the judged layout and the integration notes; CI
within its 20 minutes (738 s at 4 threads on a clean clone of `48c616f`). In run 32's whole run every
item of every judged check passes: lock, size, structure, design, bench, coverage, equivalence,
placement, mutants, gate-level simulation, grid, rtl, crossings, power, electrical, parasitics,
corners, slack, macros, DRC, exceptions, constrained, clocks, sdc, LVS, ir, routing and goals. The
project's own checks pass on the `eco_vt` layout, and those with a bad case fail on it: the
four-state simulation, the reset cone, the scan shift simulation through all 16 chains, the SLVT
share, the floorplan check (utilization, pin order, macros, scan chains) with its bad cases, and the
clock report.

Open, each in `signoff/pending` or `runs/`:
- sign-off itself: run 32's whole run failed slack and ir on their stale pending rows alone, and a
  whole run with the rows removed (about 92 minutes on this machine, no stage to rebuild) has not
  been made, so no SIGNOFF PASS stands yet;
- CI's early run cannot match the two-cycle `scan_en` to `scan_out` exception on the unstitched
  placement, and its `early/` row in `signoff/pending` keeps the early verdict PARTIAL;
- the grid stage still lays the 25 um M8 and M9 mesh, and the placement stage still places input
  buffers freely: the second round adds the top straps and moves late ports' buffers to their pins
  on the routed layout, so a new layout gets both only through it;
- the second round and its route repeat much of the ECO's scripts (`eco.tcl`, `eco_route.tcl`);
  moving the ECO onto the shared procedures changes its content stamp and so reruns its route, which
  was not done;
- the second round's route cost four QR projection endpoints about 20 ps of setup against its last
  session (+10.0 to -10.6 ps at SS), which the swaps recovered; the cause was not read (the path's
  first net carries 32.5 fF);
- every ECO route of the first round stops on a scan flop's SE pin without an access point
  (DRT-1231) one to two times before a fresh-session attempt routes it (run 31: two stops, 24
  minutes); the second round's route ended on its first attempt;
- OpenROAD 26Q2 stops with signal 11 in the global router's dirty-net callback when repair changes
  a cell on a database on which every net has wires; the second round's first step removes the
  moved buffers' wires at once, and stops with an error when it moved nothing;
- about 5,500 of the hold cells sit on scan links, because the chains are stitched by location before
  the tree; ordering the links after the tree is not done;
- the paths that are long in logic (cells 820 to 940 ps of the 1,000 ps period) are not
  re-pipelined; setup at SS ends at +6.0 ps;
- the cell count is about three times the first estimate of 50,000, so the branch count is 2;
- `make signoff` from an empty build folder takes longer than one session: in run 31 synthesis to the
  scan stage took 22 minutes, routing 5,240 s (40.1 GB), the ECO 24 minutes and its route 3,370 s
  after two DRT-1231 stops; in run 32 the second round took 21 minutes, its route 3,540 s (41.2 GB),
  the swaps and extraction 5 minutes, the views 10 minutes and the whole sign-off run 5,532 s at
  `-j 14`.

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
setup and hold at SS and FF, then legalisation and the global route of the changed nets), and routes the changed nets in detail, each retry after DRT-1231 in a new session. `make eco2` runs
the second ECO round on the ECO's routed layout, read with its own extraction as sign-off reads it, in
eight sessions (input buffers of ports that miss setup moved to their pins; setup at SS; hold at SS
and FF; csr_clk's hold at FF and at SS; hold in shift; hold at TT; setup and hold at SS and FF, then
legalisation and the global route of the changed nets). Its route adds a VSS and VDD pair of straps
midway between the grid stage's own on M8 and M9, then routes the changed nets in detail as the ECO's
route does. `make eco_vt` then swaps the combinational cells on the worst paths into endpoints that
miss setup by 5 ps at SS to SLVT, which keeps every wire, and extracts the result. `make signoff`
judges that layout (`eco_vt`); `LAYOUT=eco2`, `eco` or `final` judges an earlier one instead, for the
views, the own checks and the whole run alike. `make views` writes the
hand-off views from the same layout, as the Banian-MSD integration notes describe.

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
