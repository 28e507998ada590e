# Banian-MSD

Banian-MSD is the 4x4 MIMO symbol detector of one 80 MHz segment of a Wi-Fi 7 client modem. For each
tone it runs a sorted QR decomposition of the channel once per packet, keeps Q, R, the reciprocal
diagonals and the detection order in eight `fakeram7_2048x39` SRAMs, and detects every data symbol with
a list of candidate branches and max-log LLRs, BPSK to 4096-QAM. It is one flat ASAP7 block,
`banian_msd`, to be closed at 1.0 GHz at SS, 0.63 V, 100 C.

![routed layout, run 16](runs/figures/route-run16.png)

The design is specified in the Banian-MSD specification, its ports and registers in the Banian-MSD
interface, and its review in the Banian-MSD design review, all under `doc/`. The NumPy reference model
is `model/msd_model.py`, and `runs/` records every run that decided something.

## Status

**Not signed off: SIGNOFF OPEN (run 17, `ceb8874`).** `make signoff` has run end to end on a clean
clone of `ceb8874`: make took synthesis to routing from run 16's build by their content stamps (run 16
had built them from an empty build folder), then wrote the views, ran the whole sign-off run with
`--record` and the project's own checks, and exited 0. The sign-off command's verdict is SIGNOFF OPEN:
24 groups pass, and the four that fail (rtl, slack, clocks, electrical) are each on the pending list
with their figures. Every own check passes on the routed design, and each one with a bad case fails on
it (the clock report has none). The whole
run took 3 h 45 min; `runs/signoff.csv` holds its 18 recorded figures. The picture above is the routed
design that runs 16 and 17 judged.

**RTL freeze: `cc66e05`.** Its one change after run 14's netlist gates the chest and rxv handshakes
with the core reset synchronizer's output, which run 14's crossing check called for; run 16's routed
layout passes that check. Later RTL changes need a reason from a report, a review or a failing test.
The outline is fixed with it (`c999720`): core 375.300 x 288.630 um (108,323 um2, 1.30:1), die
379.620 x 292.950 um (111,210 um2), sized from the area after the clock tree and hold repair for 46%.

| target | specification | measured | source |
|---|---|---|---|
| detection throughput | 8 cycles a tone | 8.000 | bench, workload run (runs 14, 15) |
| QR throughput | 16 cycles a tone | 16.000 | bench, workload run (runs 14, 15) |
| latency, rxv to llr | at most 40 cycles | 35 | bench, all runs (runs 14, 15) |
| LLRs bit-exact to the model | every beat | every beat of eleven runs, in RTL and on the routed netlist | bench and gate-level simulation (runs 14, 17) |
| coverage | 90% of lines and branches | 99.8% of lines (1,388 of 1,391), 99.8% of branches (528 of 529) | signoff coverage (runs 15, 17) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants (runs 14, 15, 17) |
| no control output unknown after reset | four-state simulation | passes; fails on the bad-reset case | `scripts/four_state_sim.sh` (runs 14, 15) |
| setup at SS, placed | within 5% of the period (-50 ps) | -3.5 ps (TNS -25.4 ps), ideal clocks | run 15, `c999720` |
| setup, routed, extracted | no negative slack | -89.9 ps at SS in func (1,179 endpoints, TNS -32.2 ns; QR reciprocal square root to the column registers); met at TT (+80.9) and FF (+155.9), and in shift | signoff slack, run 17 |
| hold, routed, extracted | no negative slack | -39.7 ps at FF, -37.0 at TT, -35.5 at SS (scan_in ports into the CSR block's scan inputs; SRAM 5's write data -30.8 ps at FF); shift the same | signoff slack, run 17 |
| SLVT share | at most 35% of cells | 8.3% of 170,727 cells | `make vt-share`, run 16 |
| utilization | 46% at about 1.3:1 | 46.0% routed on the 375.3 x 288.63 um core (1.30:1) | floorplan check and sign-off placement, run 16 |
| placed cells | about 50,000 | 149,836 synthesized; 170,727 routed, with 15,211 hold buffers | run 16 |
| pins | written order, south and west | held by the floorplan check on the routed design | run 16 |
| routing layers | signals M2 to M7, M8/M9 grid | global route without overflow (11.3% of the resources used); detailed route 0 violations; sign-off finds no net above M7 | runs 16, 17 |
| DRC | clean | sign-off DRC passes on the 228 of 1,140 windows its deck drew, routing rules 0 violations, no open or short (run 17); router 0 violations, antenna 0 (run 16) | runs 16, 17 |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | run 17 |
| static IR drop | at most 3% per rail, fed at the M9 bumps | VDD 2.64% (18.5 mV), VSS 2.84% (19.9 mV) on the workload's power | signoff ir, run 17 |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passes sdc, constrained and exceptions | run 15 |
| power | on the workload at 1 GHz | 111.4 mW at TT (SRAMs 46.7, clock 16.4, leakage 1.3 mW) | signoff power, run 17 |
| slew, capacitance | Liberty's and the SDC's limits | slew over 320 ps on 98 pins at SS (three nets; worst 579 ps at a clock gate's scan enable) | signoff electrical, run 17 |
| clock tree | ports within 50 ps of the mean arrival | port skew 54.8 ps at SS (86 of 890 port registers); clock slew 41.1 ps | signoff clocks, run 17 |
| register comparison with the RTL | proved | 5,228 of 17,665 registers and 91 SRAM inputs differ (synthesis reshapes unpacked arrays) | signoff rtl, run 17 |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit,
frozen; the testbench with bit-exact LLRs, throughput and latency; coverage and mutants; the four-state
simulation; constraints by mode; the floorplan, power grid and placement stages, with placed setup
inside the 5% band; the early sign-off run; scan (16 chains, 17,870 flops with `scan_out` gated by
`scan_en`) and the clock tree stage; routing of the frozen RTL on the frozen outline to a GDS with no
router or antenna violation at 46.0% (run 16); `make signoff` end to end with its verdict (run 17). In
run 17's whole run on that layout these groups pass: lock, design, size, structure, bench, coverage,
equivalence, mutants, crossings, placement, gate-level simulation of every bench run, power grid, LVS,
macros, DRC (on the windows its deck drew), parasitics, corners, power, IR drop, exceptions,
constrained, sdc, routing and goals. The project's own checks pass on run 16's routed design, and those
with a bad case fail on it (run 17): the four-state simulation, the scan shift simulation through all 16
chains, the SLVT share, the floorplan check (utilization, pin order, macros, scan chains) with its
pin-order and utilization bad cases, and the clock report.

Open, each in `signoff/pending` and `runs/`:
- slack (run 17): setup -89.9 ps at SS in func on 1,179 endpoints, led by the QR engine's reciprocal
  square root; hold -35.5 to -39.7 ps at every corner on `scan_in` ports into the CSR block's scan
  inputs and -30.8 ps at FF on SRAM 5's write data and address, the same in shift;
- electrical (run 17): slew over 320 ps on three nets, which the flow's repair saw with estimated
  wires: the clock gates' scan enable net (579 ps at SS) and two placement buffers with 85 and 108 loads;
- clocks (run 17): port skew 54.8 ps at SS against 50 ps, on 86 of 890 port registers;
- the register comparison with the RTL (run 17: 5,228 registers, 91 SRAM inputs): synthesis reshapes
  the unpacked arrays before mapping them, so the check pairs registers of different words. Mapping the
  arrays to flip-flops first, tried on a separate synthesis, leaves 123 registers and no SRAM input,
  all behind flip-flops that always hold 1 once loaded and that synthesis removes; listing those under
  `[[retimed]]` does not serve, as the check's random cycles never change them. Both changes wait for
  the next synthesis, since they change the netlist that runs 16 and 17 judged;
- no ECO has reached sign-off yet. `make eco` (`108fba1`) now repairs the routed database without an
  incremental global route (run 18): on run 16's database its session's setup at SS went from -89.9 to
  -45.0 ps, with placement estimates for the 12,749 changed nets, and the five nets over the slew limit
  on their extracted wires were split. Its detailed route (14 threads, 40.3 GB) left 9,421 violations
  after its first iteration and had not ended when this was landed, so the ECO has no extracted or
  sign-off figure and is not part of `make signoff`;
- the clock tree stage repairs FF hold in a session with SS loaded too, where csr_clk carries the slow
  latency up to its gate, so it inserts buffers for CSR-side misses that do not exist with FF alone
  (15,211 hold buffers in runs 15 and 16); a third of them sat on scan links in run 10, because the
  chains are ordered before the tree;
- the shift mode's port budgets are not timed by the flow's stages, so scan and chest input hold in
  shift gets no repair of its own;
- the cell count is about three times the planned 50,000, so the branch count is 2;
- `make signoff` from an empty build folder takes about 9 hours on 10 threads: 76 minutes to the clock
  tree, 3 h 31 min of routing (39 GB), about 15 minutes of views and 3 h 45 min of the whole sign-off
  run (runs 16, 17);
- CI takes about an hour, not the 20 minutes aimed at (synthesis about 14 and placement about 35).

The block is flat, so no flat timing across levels is needed.

## Building and testing

The test command is `make ci`. It runs the model's tests, the four-state simulation (and its bad-reset
case), and the sign-off command's lock, design, bench, mutant and coverage checks beside synthesis and
the flow through placement, then the floorplan check (and its check on a bad pin order) and
`signoff run --early` on the placed database. It takes about 60 minutes on 8 threads, most of it
synthesis and global placement.

`make signoff` builds every stage from a clean checkout to GDS and the hand-off views, then runs the
whole sign-off in the background (`SIGNOFF_JOBS` jobs, `THREADS` by default) and the project's own
checks beside it (four-state simulation, scan shift simulation, SLVT share, clock report, floorplan and
scan targets on the routed database, each with its bad case where it has one), and fails if any of
them fails. `SIGNOFF_ARGS=--record` makes the whole run write `runs/signoff.csv`, the figures that the
record check holds later runs to (run 17 wrote the committed file; `make signoff-record` runs the
command alone with it). A stage is rebuilt when the content of its inputs changes, not their dates. In
run 16 (`make signoff THREADS=10` from an empty build folder) synthesis to the clock tree took 76
minutes and routing 3 h 31 min, detailed routing alone 3 h 12 min and 39 GB; in run 17 the views took
14 minutes and the whole sign-off run 3 h 45 min with `SIGNOFF_JOBS=12`, its processes holding about
30 GB at most (the command 15.5 GB and one routing strip 14 GB, as read with ps).
The routing stage needs most of a 48 GB machine's memory, so nothing else of size should run beside it.
`make eco` runs the ECO stages on the routed database; they are not yet part of `make signoff` (see
Status), and `signoff run signoff/banian_msd.toml -D layout=eco` judges their result. `make views`
writes the hand-off views from the routed database, or from the ECO's with `LAYOUT=eco`, as the
Banian-MSD integration notes describe.

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
