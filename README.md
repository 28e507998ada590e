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

**Not signed off.** Run 16 built the frozen RTL on the frozen outline with `make signoff THREADS=10` in a
clean clone of `6b853ea`, from an empty build folder: synthesis, placement, scan, the clock tree, and
routing to a GDS with no router violation and no antenna violation, at 46.0% utilization. Routing took
3 h 31 min, so make was stopped once it had ended, before the views and the whole sign-off run, which
need about two and a half hours more than the session had. `make signoff` has therefore not yet run end
to end, and no whole-run verdict is recorded. The sign-off groups that judge the routed layout were started on
run 16's database with `--only`, and placement, macros and crossings had passed when this was landed
(run 16's record). The project's own checks ran on the same database and passed. Run 14's whole run (`4d872f0`, the RTL before the freeze on the 380 x 292 um core) had
reported 28 groups before it was stopped. The picture above is run 16's routed design.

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
| LLRs bit-exact to the model | every beat | every beat of eleven runs, in RTL and on the routed netlist | bench and gate-level simulation (run 14) |
| coverage | 90% of lines and branches | 99.8% of lines (1,388 of 1,391), 99.8% of branches (528 of 529) | signoff coverage (run 15; passes in run 14) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants (runs 14, 15) |
| no control output unknown after reset | four-state simulation | passes; fails on the bad-reset case | `scripts/four_state_sim.sh` (runs 14, 15) |
| setup at SS, placed | within 5% of the period (-50 ps) | -3.5 ps (TNS -25.4 ps), ideal clocks | run 15, `c999720` |
| setup, routed, extracted | no negative slack | -80.3 ps at SS in func (846 endpoints, TNS -18.6 ns, detector normalization); met at TT and FF, and in shift | run 14 |
| hold, routed, extracted | no negative slack | -74.6 ps at FF (SRAM 7's write data), -33.2 ps at TT, -20.4 ps at SS (chest_tdata inputs); shift the same | run 14 |
| SLVT share | at most 35% of cells | 8.3% of 170,727 cells | `make vt-share`, run 16 |
| utilization | 46% at about 1.3:1 | 46.0% routed on the 375.3 x 288.63 um core (1.30:1) | floorplan check and sign-off placement, run 16 |
| placed cells | about 50,000 | 149,836 synthesized; 170,727 routed, with 15,211 hold buffers | run 16 |
| pins | written order, south and west | held by the floorplan check on the routed design | run 16 |
| routing layers | signals M2 to M7, M8/M9 grid | global route without overflow (11.3% of the resources used); detailed route 0 violations | run 16 |
| DRC | clean | router 0 violations, antenna 0 (run 16); sign-off DRC passes on the 234 of 1,170 windows its deck drew (run 14) | runs 14, 16 |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | run 14 |
| static IR drop | at most 3% per rail, fed at the M9 bumps | not judged yet with the bump feed points (run 16's run had not reported it); the power grid check passes (run 14) | runs 14, 16 |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passes sdc, constrained and exceptions | run 15 |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit,
frozen; the testbench with bit-exact LLRs, throughput and latency; coverage and mutants; the four-state
simulation; constraints by mode; the floorplan, power grid and placement stages, with placed setup
inside the 5% band; the early sign-off run; scan (16 chains, 17,870 flops with `scan_out` gated by
`scan_en`) and the clock tree stage; routing of the frozen RTL on the frozen outline to a GDS with no
router or antenna violation at 46.0% (run 16); sign-off placement, macros and crossings on run 16's
routed layout; sign-off size, design, structure, bench, coverage, mutants, equivalence, gate-level
simulation of every bench run, LVS, DRC (on the windows its deck drew), power grid, power, parasitics,
corners, sdc, constrained and exceptions on run 14's layout; the project's own checks, each seen to fail
on its bad input: on run 16's routed design the SLVT share, the scan shift simulation through all 16
chains, the floorplan check (utilization, pin order, macros, scan chains) with its utilization bad
case, and the clock report; the four-state simulation and the floorplan check's pin-order bad case in
CI; the scan shift simulation's broken-chain case and the SLVT bad case on run 14's routed design.

Open, each in `signoff/pending` and `runs/`:
- `make signoff` has not run end to end: run 16 stopped it after routing, so the views, the whole
  sign-off run and its verdict are still to come, from run 16's build;
- timing with extracted parasitics: setup -80.3 ps at SS in func on 846 endpoints (run 14), led by the
  detector normalization's inverse; hold -74.6 ps at FF on SRAM 7's write data, -33.2 ps at TT and
  -20.4 ps at SS on `chest_tdata` inputs, the same in shift; 9 pins over the 320 ps slew limit at SS
  and 2 clock pins over the 60 ps clock slew at TT (run 14). On run 16's routed database the flow's
  own timing reads -89.9 ps setup at SS in one session with SS, TT and FF loaded, and the SRAM clock pins arrive 148 ps after the registers' mean at SS and 105 ps at FF;
- the ECO stage (`make eco`) stops with GRT-0703 at the start of setup repair on run 16's database, so
  no violation has been repaired on a routed database and the ECO is not in `make signoff`;
- the register comparison with the RTL: synthesis reshapes the unpacked arrays before mapping them, so
  the check pairs registers of different words. Mapping the arrays first took the synthesized
  netlist from 5,225 unproved registers and 91 differing SRAM inputs to 123 registers and none (run
  16's record); the 123 are constant flip-flops that synthesis removes. The change waits for the next
  synthesis, since it changes the netlist that run 16 routed;
- IR drop (now fed at the bumps of `signoff/bumps.toml`), routing, clocks, slack and electrical have
  not reported on run 16's layout; levels, goals, faults and record have not reported on any layout;
- `runs/signoff.csv` has not been written (`make signoff-record`, another whole run);
- the clock tree stage repairs FF hold in a session with SS loaded too, where csr_clk carries the slow
  latency up to its gate, so it inserts buffers for CSR-side misses that do not exist with FF alone
  (15,211 hold buffers in runs 15 and 16); a third of them sat on scan links in run 10, because the
  chains are ordered before the tree;
- the shift mode's port budgets are not timed by the flow's stages, so scan and chest input hold in
  shift gets no repair of its own;
- the cell count is about three times the planned 50,000, so the branch count is 2;
- detailed routing takes 3 h 12 min and 39 GB on 10 threads, so `make signoff` from an empty build
  folder needs about 4 h to route and, by run 14, over 2 h 15 min for the whole sign-off run;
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
them fails. A stage is rebuilt when the content of its inputs changes, not their dates. In run 16
(`make signoff THREADS=10` from an empty build folder) synthesis to the clock tree took 76 minutes and
routing 3 h 31 min, detailed routing alone 3 h 12 min and 39 GB; run 14's whole sign-off run had not
ended after 2 h 15 min. The routing stage needs most of a 48 GB machine's memory, so nothing else of
size should run beside it. `make eco` runs the ECO stage on the routed database; it is not yet part of
`make signoff` (see Status).

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
