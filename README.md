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
constraints and the flow through placement exist at full size. Scan, clock tree, routing, GDS and the
whole sign-off run have not been done, so no figure below comes from routed parasitics. The bench
figures are from commit `ba9f2c9`; the placement figures are from run 04 on the same RTL.

| target | specification | measured | source |
|---|---|---|---|
| detection throughput | 8 cycles a tone | 8.000 | bench, workload run |
| QR throughput | 16 cycles a tone | 16.000 | bench, workload run |
| latency, rxv to llr | at most 40 cycles | 35 | bench, all runs |
| LLRs bit-exact to the model | every beat | every beat of eleven runs | bench |
| setup at SS | no negative slack | -1,012 ps (TNS -87 ns), placed, ideal clocks | run 04 |
| hold at FF | no negative slack | -5.1 ps on SRAM inputs, placed, before hold repair | run 04 |
| SLVT share | at most 35% of cells | 7.3% | run 04 |
| utilization | 46% at about 1.3:1 | 43% placed (47,193 um2 on a 380 x 292 um core) | run 04 |
| placed cells | about 50,000 | 157,467 | run 04 |
| pins | written order, south and west | held by the floorplan check | run 04 |
| routing layers | signals M1 to M7, M8/M9 grid | set in the flow; not routed yet | |
| static IR drop | at most 3% per rail | not run | |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passes sdc, constrained and exceptions | run 04 |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit;
the testbench with bit-exact LLRs, throughput and latency; mutants (26 of 30 and 18 of 20 caught, against bars of 26 and 14);
constraints by mode; the floorplan, power grid and placement stages; the early sign-off run.

Open, each in `signoff/pending` or `runs/`:
- setup timing at placement misses the 5% band: long wires inside the QR engine's shared units, and the
  reset paths to the AXI4-Lite ready and valid outputs (run 04);
- the cell count is about three times the planned 50,000, so the branch count is 2, and the outline
  has grown to keep 46% utilization;
- scan stitching, clock tree, routing, GDS, hand-off views and the whole sign-off run;
- coverage joins CI at RTL freeze, which has not been declared.

The block is flat, so no flat timing across levels is needed.

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off command's lock, design, bench and
mutant checks, synthesis and the flow through placement with the floorplan check (and its check on a
bad pin order), and `signoff run --early` on the placed database. It takes about 80 minutes on 8
threads, most of it synthesis and global placement. `make signoff` is meant to rebuild every stage from
a clean checkout and run the whole sign-off; its stages after placement are not finished.

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
