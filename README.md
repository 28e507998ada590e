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

**Not signed off.** The block is at the trial-netlist stage: specification, model, RTL, testbench,
constraints and the flow through placement exist at full size, and the scan, clock tree, routing and
view stages are scripted but have not run end to end. No figure below comes from routed parasitics. The
bench, coverage and mutant figures are from the RTL of commit `647ef11`, which is the head's RTL. The
placement figures are from runs 04, 06 and 08 as marked; run 08 (RTL of `647ef11`, flow of `1e7ad73`)
was stopped in setup repair, so the head's placement stage, which stops repair at 500 iterations, has
not been run to the end. The picture is run 04's placement.

| target | specification | measured | source |
|---|---|---|---|
| detection throughput | 8 cycles a tone | 8.000 | bench, workload run |
| QR throughput | 16 cycles a tone | 16.000 | bench, workload run |
| latency, rxv to llr | at most 40 cycles | 35 | bench, all runs |
| LLRs bit-exact to the model | every beat | every beat of eleven runs | bench |
| coverage | 90% of lines and branches | 100% of 1,369 lines and 524 branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff mutants |
| no control output unknown after reset | four-state simulation | passes; fails on the bad-reset case | `scripts/four_state_sim.sh` |
| setup at SS | no negative slack; placed within 5% of the period | -259.6 ps (TNS -38.2 ns) before repair, -144.5 ps in setup repair, ideal clocks | runs 06 and 08 |
| hold at FF | no negative slack | -5.1 ps on SRAM inputs before hold repair; not measured on run 08 | run 04 |
| SLVT share | at most 35% of cells | 7.3%; not measured on run 08 | run 04 |
| utilization | 46% at about 1.3:1 | 43% placed (47,193 um2 on a 380 x 292 um core); not measured on run 08 | run 04 |
| placed cells | about 50,000 | 151,927 synthesized (run 08's netlist); 157,467 placed in run 04 | runs 04 and 08 |
| pins | written order, south and west | held by the floorplan check | run 04 |
| routing layers | signals M1 to M7, M8/M9 grid | set in the flow; not routed yet | |
| static IR drop | at most 3% per rail | not run | |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passed sdc, constrained and exceptions on run 04 | run 04 |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit;
the testbench with bit-exact LLRs, throughput and latency; coverage and mutants; the four-state
simulation; constraints by mode; the floorplan, power grid and placement stages; the early sign-off run.

Open, each in `signoff/pending` or `runs/`:
- setup timing at placement misses the 5% band. Closing the strips beside the macro row took the worst
  slack from -1,012 to -260 ps before repair (runs 05 and 06), and repair brings it to -144.5 ps (run
  08); the worst paths left are the QR engine's normalization, written into the working columns and read
  back in one cycle, and its projection lanes, which need a change to the engine's schedule;
- the cell count is about three times the planned 50,000, so the branch count is 2, and the outline
  has grown to keep 46% utilization;
- scan stitching, the clock tree, routing, GDS, the hand-off views and the whole sign-off run have
  scripts (`flow/scripts/scan.tcl`, `cts.tcl`, `route.tcl`, `views.tcl`; `make signoff`) but no end-to-end
  run: on the run 04 placement, scan stitched 17,870 flops into 16 chains that the floorplan check traces
  in full, and the broken-chain case of the scan shift simulation fails as it must; the clock tree stage
  was stopped in setup repair;
- no RTL freeze has been declared, so the outline is not yet in the locked limits.

The block is flat, so no flat timing across levels is needed.

## Building and testing

The test command is `make ci`. It runs the model's tests, the four-state simulation (and its bad-reset
case), and the sign-off command's lock, design, bench, mutant and coverage checks beside synthesis and
the flow through placement, then the floorplan check (and its check on a bad pin order) and
`signoff run --early` on the placed database. It takes about 80 minutes on 8 threads, most of it
synthesis and global placement. `make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and the project's own checks, and fails if any of them fails;
it has not been run end to end.

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
