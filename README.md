# Banian-MSD

Banian-MSD is the 4x4 MIMO symbol detector of one 80 MHz segment of a Wi-Fi 7 client modem. For each
tone it runs a sorted QR decomposition of the channel once per packet, keeps Q, R, the reciprocal
diagonals and the detection order in eight `fakeram7_2048x39` SRAMs, and detects every data symbol with
a list of candidate branches and max-log LLRs, BPSK to 4096-QAM. It is one flat ASAP7 block,
`banian_msd`, to be closed at 1.0 GHz at SS, 0.63 V, 100 C.

![placed layout](runs/figures/place.png)

The design is specified in the Banian-MSD specification, its ports and registers in the Banian-MSD
interface, and its review in the Banian-MSD design review, all under `doc/`. The NumPy reference model is `model/msd_model.py`, and `runs/`
records every run that decided something.

## Status

**Not signed off.** Placement of the landed design is inside the 5% band at SS. The first full pass
(run 10) took the earlier netlist of run 09 (RTL of `647ef11`) through scan, the clock tree and routing
to a GDS with no routing violation, wrote the hand-off views, and ran the whole sign-off run and the
project's own checks on it. The landed netlist has been through scan and the clock tree (run 13) but
not yet routed. Each figure below names its run. Bench, coverage, mutant and placement figures are from
the clean-clone CI run of `e45ed69` (run 12), whose RTL is the head's, and the picture is run 12's
placement. The routed picture of run 10 is `runs/figures/route-run10.png`.

| target | specification | measured | source |
|---|---|---|---|
| detection throughput | 8 cycles a tone | 8.000 | bench, workload run (run 12) |
| QR throughput | 16 cycles a tone | 16.000 | bench, workload run (run 12) |
| latency, rxv to llr | at most 40 cycles | 35 | bench, all runs (run 12) |
| LLRs bit-exact to the model | every beat | every beat of eleven runs | bench (run 12) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches | signoff coverage (run 12) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (one more proved equivalent), 18 of 20 | signoff mutants (run 12) |
| no control output unknown after reset | four-state simulation | passes; fails on the bad-reset case | `scripts/four_state_sim.sh` (run 12) |
| setup at SS, placed | within 5% of the period (-50 ps) | -4.8 ps (TNS -35.1 ps), ideal clocks | run 12, `e45ed69` |
| setup at SS, after the clock tree | no negative slack | -66.5 ps (TNS -14.1 ns) on the landed netlist; -198.6 ps at SS with extracted parasitics on run 09's netlist, whose worst paths the landed RTL removes | runs 13 and 10 |
| hold at FF | no negative slack | -40.2 ps after hold repair, FF alone, placement parasitics; with extracted parasitics -24.3 ps at FF, -20.0 ps at TT and -18.6 ps at SS in func, -44.3 ps at FF in shift (scan inputs) | run 10 |
| SLVT share | at most 35% of cells | 8.8% of 180,245 cells | run 10 |
| utilization | 46% at about 1.3:1 | 44.9% after the clock tree and hold repair on the landed netlist (49,835 um2 on a 380 x 292 um core, 1.30:1); 45.6% routed on run 09's netlist | runs 13 and 10 |
| placed cells | about 50,000 | 149,510 synthesized, 150,584 placed (run 12); 180,245 after hold repair (run 10) | runs 10 and 12 |
| pins | written order, south and west | held by the floorplan check | run 12 |
| routing layers | signals M2 to M7, M8/M9 grid | global route without overflow (11.7% of the resources used) | run 10 |
| DRC | clean | router 0 violations, antenna 0; sign-off DRC passes on the 234 of 1,170 windows its deck drew | run 10 |
| static IR drop | at most 3% per rail | not measured: it needs the gate-level workload, which stops on `scan_out` | run 10 |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passed sdc, constrained and exceptions | run 12 |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit;
the testbench with bit-exact LLRs, throughput and latency; coverage and mutants; the four-state
simulation; constraints by mode; the floorplan, power grid and placement stages, with placed setup
inside the 5% band; the early sign-off run; scan stitching (16 chains, 17,870 flops) and the clock tree
stage; routing to a GDS with no router or antenna violation, sign-off LVS, DRC, equivalence, antenna
and power grid on that layout, and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order),
all in run 10.

Open, each in `signoff/pending` or `runs/`:
- the landed netlist has not been routed. Run 10 routed the earlier netlist of run 09 in 3 h 12 min, with
  39 GB at the detailed route's peak, so the next pass has to start routing early in a session;
- timing with extracted parasitics (run 10, run 09's netlist): -198.6 ps setup at SS on the QR lanes'
  update products, which the landed RTL's operand bypass removes (-66.5 ps after the clock tree on the
  landed netlist, run 13), and the reset port paths to the ready and valid outputs (-461.9 ps in func,
  -1,837.7 ps in shift), which the head's constraints declare false; func at TT meets setup outside
  those paths, and so does func at FF; hold misses by up to 24 ps in func and 67 ps in shift (scan
  inputs from their ports, which the flow's stages do not time in the shift mode's budgets);
- the gate-level simulation of run 10 fails every run, because its netlist drives `scan_out` from the
  last chain flop in functional mode, where the interface wants 0. The scan stage now gates `scan_out`
  with `scan_en` (`3bd50b1`), not yet through a full pass;
- the clock tree stage repairs FF hold in a session with SS loaded too, where the CSR clock carries the
  slow latency up to its gate, so it repairs CSR-side misses that do not exist with FF alone and ends
  near -210 ps on them (runs 10 and 13); about half of the hold buffers sit on scan links between clock
  leaves, because the chains are ordered before the tree;
- the whole sign-off run of run 10 also found the core reset reaching 90 clock gate enables, through
  ready outputs that the asynchronously asserted reset gates (DR-7), which needs enables from the
  synchronized reset, an RTL change; and 4,274 registers and 91 SRAM inputs whose next state differs from
  the RTL while the output equivalence passes, not traced yet. IR drop and power need the gate-level
  workload, which stops on `scan_out`;
- the clock and electrical checks and shift at TT of that run had not reported when this was written,
  and `make signoff` has not run as one command from a clean checkout;
- the cell count is about three times the planned 50,000, so the branch count is 2;
- no RTL freeze has been declared. On the 380 x 292 um core (1.30:1), run 10's routed design is at 45.6%
  and the landed netlist at 44.9% after the clock tree and hold repair, within a point of DR-6's 46%.

The block is flat, so no flat timing across levels is needed.

## Building and testing

The test command is `make ci`. It runs the model's tests, the four-state simulation (and its bad-reset
case), and the sign-off command's lock, design, bench, mutant and coverage checks beside synthesis and
the flow through placement, then the floorplan check (and its check on a bad pin order) and
`signoff run --early` on the placed database. It takes about 65 minutes on 8 threads, most of it
synthesis and global placement. `make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and the project's own checks (four-state simulation, scan shift
simulation, SLVT share, clock report, floorplan and scan targets on the routed database, each with its
bad case where it has one), and fails if any of them fails. It has not been run end to end as one
command; at this size its routing stage alone took 3 h 12 min and 40 GB (run 10).

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
