# Banian-MSD

Banian-MSD is the 4x4 MIMO symbol detector of one 80 MHz segment of a Wi-Fi 7 client modem. For each
tone it runs a sorted QR decomposition of the channel once per packet, keeps Q, R, the reciprocal
diagonals and the detection order in eight `fakeram7_2048x39` SRAMs, and detects every data symbol with
a list of candidate branches and max-log LLRs, BPSK to 4096-QAM. It is one flat ASAP7 block,
`banian_msd`, to be closed at 1.0 GHz at SS, 0.63 V, 100 C.

![routed layout, run 14](runs/figures/route-run14.png)

The design is specified in the Banian-MSD specification, its ports and registers in the Banian-MSD
interface, and its review in the Banian-MSD design review, all under `doc/`. The NumPy reference model
is `model/msd_model.py`, and `runs/` records every run that decided something.

## Status

**Not signed off.** `make signoff` ran on a clean clone of `4d872f0` (run 14): scan, the clock tree,
routing to a GDS with no router violation, the hand-off views, the whole sign-off run and the project's
own checks. Its whole sign-off run had not ended when this was landed: after 2 h 15 min it had reported 28
groups (below and in run 14's record), and routing, IR drop, levels, goals, faults and record were still
to come, so the verdict is not recorded yet. The project's own checks ran on the same build by
the same make targets beside it: each check passed, and each bad case failed. The picture above is
run 14's routed design.

**RTL freeze: `cc66e05`.** Its one change after run 14's netlist gates the chest and rxv handshakes
with the core reset synchronizer's output, which run 14's crossing check calls for. Later RTL changes
need a reason from a report, a review or a failing test. The outline is fixed with it (`c999720`): core
375.300 x 288.630 um (108,323 um2, 1.30:1), die 379.620 x 292.950 um (111,210 um2), sized from the
area after the clock tree and hold repair for 46%. The frozen RTL on that outline has been through
synthesis, placement and the clock tree (run 15, 46.0% after the tree), not routed; CI rebuilds its
placement. Run 14's figures therefore come from the RTL of `7bec6f9` on the 380 x 292 um core.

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
| SLVT share | at most 35% of cells | 8.1% of 171,343 cells | run 14 |
| utilization | 46% at about 1.3:1 | 44.9% routed on the 380 x 292 um core (run 14); 46.0% after the clock tree on the frozen outline (run 15) | runs 14, 15 |
| placed cells | about 50,000 | 149,836 synthesized (run 15); 171,343 after hold repair (run 14) | runs 14, 15 |
| pins | written order, south and west | held by the floorplan check | runs 14, 15 |
| routing layers | signals M2 to M7, M8/M9 grid | global route without overflow (10.9% of the resources used) | run 14 |
| DRC | clean | router 0 violations, antenna 0; sign-off DRC passes on the 234 of 1,170 windows its deck drew | run 14 |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | run 14 |
| static IR drop | at most 3% per rail | not reported when landed (the power grid check passes) | run 14 |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passes sdc, constrained and exceptions | run 15 |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit,
frozen; the testbench with bit-exact LLRs, throughput and latency; coverage and mutants; the four-state
simulation; constraints by mode; the floorplan, power grid and placement stages, with placed setup
inside the 5% band; the early sign-off run; scan (16 chains, 17,870 flops with `scan_out` gated by
`scan_en`) and the clock tree stage; routing to a GDS with no router or antenna violation; the hand-off
views (GDS, LEF, Liberty at SS, TT and FF one session a corner, netlist, SPEF, SDC, pin order); sign-off
size, design, structure, bench, coverage, mutants, equivalence, gate-level simulation of every bench
run, LVS, DRC (on the windows its deck drew), power grid, power, parasitics, corners, placement, macros,
sdc, constrained and exceptions on run 14's layout; the project's own checks on the routed design, each
seen to fail on its bad input (four-state simulation, scan shift simulation, SLVT share, utilization and
pin order in the floorplan check).

Open, each in `signoff/pending` and `runs/`:
- the frozen RTL on the frozen outline has been through placement and the clock tree (run 15) but not
  routed; every routed figure comes from run 14, the netlist of `4d872f0` on the 380 x 292 um core;
- timing with extracted parasitics (run 14): setup -80.3 ps at SS in func on 846 endpoints, led by the
  detector normalization's inverse; hold -74.6 ps at FF on SRAM 7's write data, whose clock pin arrives
  209 ps after the launching register's (124 ps of it in the channel's clock buffer), -33.2 ps at TT and
  -20.4 ps at SS on `chest_tdata` inputs, the same in shift; 9 pins over the 320 ps slew limit at SS,
  and 2 clock pins over the 60 ps clock slew at TT (85.3 ps).
  No ECO has been run on the routed database yet. After the tree the frozen netlist is at -90.3 ps on
  the chest column clock gates' enables (run 15);
- the crossing check fails on run 14's netlist (rst_n reaching 90 registers and clock gate enables
  through the gated readies); the frozen RTL passes it after the clock tree (run 15), not yet routed;
- the register comparison with the RTL leaves 3,612 of 17,917 registers and 91 SRAM inputs unproved
  (3,538 unmatched, 210 undecided, 74 differing), led by two-dimensional register arrays, while the
  equivalence with the synthesized netlist and the gate-level simulation of every bench run pass; not
  traced;
- IR drop, routing, levels, goals, faults and record had not reported in run 14's whole run when this
  was landed;
- `runs/signoff.csv` has not been written (`make signoff-record`, another whole run);
- run 14's whole run reads FAIL on six pending rows of `4d872f0` under which nothing fails any more
  (gatesim, power, parasitics, corners, placement, macros); the head drops them;
- the clock tree stage repairs FF hold in a session with SS loaded too, where csr_clk carries the slow
  latency up to its gate, so it inserts buffers for CSR-side misses that do not exist with FF alone
  (11,756 hold buffers in run 14, 15,211 in run 15); a third of them sat on scan links in run 10,
  because the chains are ordered before the tree;
- the shift mode's port budgets are not timed by the flow's stages, so scan and chest input hold in
  shift gets no repair of its own;
- the cell count is about three times the planned 50,000, so the branch count is 2;
- run 14's lock check read N/A, as no lock was beside its clone; `signoff lock` on the head passes;
- CI takes about an hour, not the 20 minutes aimed at (synthesis about 14 and placement about 35).

The block is flat, so no flat timing across levels is needed.

## Building and testing

The test command is `make ci`. It runs the model's tests, the four-state simulation (and its bad-reset
case), and the sign-off command's lock, design, bench, mutant and coverage checks beside synthesis and
the flow through placement, then the floorplan check (and its check on a bad pin order) and
`signoff run --early` on the placed database. It takes about 60 minutes on 8 threads, most of it
synthesis and global placement.

`make signoff` builds every stage from a clean checkout to GDS and the hand-off views, runs the whole
sign-off and the project's own checks (four-state simulation, scan shift simulation, SLVT share, clock
report, floorplan and scan targets on the routed database, each with its bad case where it has one),
and fails if any of them fails. A stage is rebuilt when the content of its inputs changes, not their
dates. In run 14 (`make signoff THREADS=10`) scan, the clock tree, routing and the views took about
3 h 25 min from the placed database, detailed routing alone 2 h 41 min and 38 GB, and the whole
sign-off run had not ended after 2 h 15 min. The routing stage needs most of a 48 GB machine's
memory, so nothing else of size should run beside it.

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
