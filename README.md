# Banian-MSD

Banian-MSD is the 4x4 MIMO symbol detector of one 80 MHz segment of a Wi-Fi 7 client modem. For each
tone it runs a sorted QR decomposition of the channel once per packet, keeps Q, R, the reciprocal
diagonals and the detection order in eight `fakeram7_2048x39` SRAMs, and detects every data symbol with
a list of candidate branches and max-log LLRs, BPSK to 4096-QAM. It is one flat ASAP7 block,
`banian_msd`, to be closed at 1.0 GHz at SS, 0.63 V, 100 C.

![routed layout, run 28](runs/figures/route-run28.png)

The design is specified in the Banian-MSD specification, its ports and registers in the Banian-MSD
interface, and its review in the Banian-MSD design review, all under `doc/`. The NumPy reference model
is `model/msd_model.py`, and `runs/` records every run that decided something.

## Status

**Not signed off.** The last whole sign-off run is run 17 (`make signoff` on a clean clone of
`ceb8874`, run 16's layout): SIGNOFF OPEN, 24 groups pass, and rtl, slack, clocks and electrical
failed. Each of the four was traced to its cause, and the fixes are in the flow and the RTL:

- the register comparison: synthesis maps the unpacked arrays to flip-flops right after the
  frontend, and bit 0 of the sliced real levels, always 1, is no longer registered (`a7436da`). The
  rtl group passes on run 20's own synthesis (`signoff run -D layout=synth --only rtl`, 7 of 7 items,
  1,960 s): 18,111 of 18,168 registers proved, 57 compared on 64 x 20,000 random cycles without a
  difference, and 424 of 424 SRAM inputs. Its pending row is gone; the routed layout has not been
  through it;
- the clock tree is designed (`951a2eb`, `49ef67a`, `71fefa7`): early leaves are delayed to the
  registers' mean, each channel's SRAMs hang on a branch tapped where their pins land on it, the
  clock gates hang on the registers' tree (so that paths into gated groups share most of their clock
  path and its derates), and a gated group of up to 32 registers hangs on one buffer beside its gate;
- hold is repaired in a stage of its own, in both modes, with SS and FF loaded together so that a
  hold cell never costs setup at SS, and csr_clk's hold paths one corner a session (run 28); the HB
  delay cells are free, and repair may size the scan flops once the chains are in;
- every clock gate's test enable is on the scan enable tree, which now has three levels, and repair
  works to a fanout limit of 32;
- the chest input has four clock gates a column (`d3b05ce`), for the enable that missed by 59 ps;
- the ECO runs in nine sessions with the same split of corners (`c52fb2e`), and `make signoff`
  judges the ECO's layout (`LAYOUT=eco`).

Run 28 (`make route` and `make eco` on 10 threads from an empty build folder, scripts of `a58285a`
for the hold stage and `487795d` for the ECO) is the newest layout. Synthesis to the hold stage took
40 minutes and routing 68 minutes on this machine, whose synthesis is about twice as fast as the
earlier ones'. The hold stage, now with SS and FF loaded together, ended with hold met at both
corners and -19.5 ps setup at SS, estimated. Routed, with 0 violations and 0 antenna at 46%
(49,502 um2), it read -59.1 ps setup at SS (TNS -3.2 ns, the QR engine's normalize paths) and
-30.2 ps hold at FF (the chest window) on the flow's extraction, one corner a session. The ECO's
nine sessions (22 minutes, 201 cells added) took that to -7.3 ps setup at SS (TNS -24.7 ps, five
endpoints on the branch distance sum and the QR argmin) and +1.4 ps hold at FF, with no slew or
capacitance violation, read on the ECO route's extraction. But that route stopped on a pin without an
access point (DRT-1231), and its retry in the same session ended with 443 routing violations on M2,
which the stage let through. Both routing stages now fail on any violation left, and the retry starts
afresh in a new session (`1dce9e9`); the ECO route of those scripts has not run. Run 27 routed run
26's layout (the same tree and placement, the hold stage of `71fefa7`) with 0 violations; its ECO
was lost with the build folder. The ECO's steps were tried on run 22's routed layout (run 27's
record). The picture above is run 28's routed layout.

Sign-off's slack, clocks and electrical groups judged run 28's ECO layout on their own: electrical
passes, port skew passes (36.1 ps at SS), and setup at SS (-7.3 ps on 10 endpoints), hold in shift
(-5.9 ps at FF) and clock pin slew at TT (116.2 ps against 60) are open. The figures here come from
run 17 (the whole run), run 20 (placement and synthesis, which run 28 repeats to the 0.1 ps) and run
28 (the flow's readings and that sign-off run; scripts of `a58285a` and `487795d`, configuration of
`b89a200`).

**RTL freeze: `cc66e05`.** Two changes followed it, each with its report: the register comparison's
constant bit (run 17's rtl group) and the chest input's clock gates (run 17's setup on their enable).
The outline is fixed with it (`c999720`) and held by the goal `die_area_um2` (at most 111,210 um2):
core 375.300 x 288.630 um (108,323 um2, 1.30:1), die 379.620 x 292.950 um, sized from the area after
the clock tree and hold repair for 46%. Run 28 routed at 46% (49,502 um2) and stands at 46% after
its ECO (49,532 um2).

| target | specification | measured | source |
|---|---|---|---|
| detection throughput | 8 cycles a tone | 8.000 | bench, workload run (runs 14, 15) |
| QR throughput | 16 cycles a tone | 16.000 | bench, workload run (runs 14, 15) |
| latency, rxv to llr | at most 40 cycles | 35 | bench, all runs (runs 14, 15) |
| LLRs bit-exact to the model | every beat | every beat of eleven runs, in RTL and on the routed netlist | bench and gate-level simulation (runs 14, 17) |
| coverage | 90% of lines and branches | 99.8% of lines (1,388 of 1,391), 99.8% of branches (528 of 529) | signoff coverage (runs 15, 17) |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants (runs 14, 15, 17) |
| no control output unknown after reset | four-state simulation | passes; fails on the bad-reset case | `scripts/four_state_sim.sh` (runs 14, 15) |
| setup at SS, placed | within 5% of the period (-50 ps) | -14.8 ps (TNS -49.5 ps), ideal clocks, repair stopped at its 500-iteration bound (run 15: -3.5 ps) | run 20, `a7436da` |
| setup, routed, extracted | no negative slack | -89.9 ps at SS in func (1,179 endpoints, TNS -32.2 ns; QR reciprocal square root to the column registers); met at TT (+80.9) and FF (+155.9), and in shift (run 17). Run 28: -59.1 ps at SS routed (TNS -3.2 ns, the flow's extraction); after the ECO -7.3 ps at SS on 10 of 36,246 endpoints (TNS -24.7 ps; branch 1's distance sum and the QR argmin), met at TT and FF and in shift, read by sign-off's slack group on an ECO layout whose route left 443 routing violations | signoff slack, run 17; `signoff run --only slack,clocks,electrical`, run 28 |
| hold, routed, extracted | no negative slack | -39.7 ps at FF, -37.0 at TT, -35.5 at SS (scan_in ports into the CSR block's scan inputs; SRAM 5's write data -30.8 ps at FF); shift the same (run 17). Run 28: -30.2 ps at FF and -21.8 ps at SS routed (the chest window, the flow's extraction); after the ECO, func met at SS (+5.3), TT (+5.3) and FF (+4.8), shift -5.9 ps at FF and -1.4 ps at TT on 8 paths from `s_axil_araddr` into the CSR read data, read by sign-off on the same layout | signoff slack, run 17; `signoff run --only`, run 28 |
| SLVT share | at most 35% of cells | 8.3% of 170,727 cells | `make vt-share`, run 16 |
| utilization | 46% at about 1.3:1 | 46.0% routed on the 375.3 x 288.63 um core (1.30:1) (run 16); 46% routed in run 28 (49,502 um2), 46% after its ECO (49,532 um2) | floorplan check and sign-off placement, run 16; run 28 |
| cells | about 150,000 synthesized, at most 300,000 | 149,779 synthesized (run 20); 177,722 routed in run 28, with 6,867 hold cells, and 177,923 after its ECO (run 16: 170,727 routed, with 15,211 hold buffers) | runs 16, 20, 28 |
| pins | written order, south and west | held by the floorplan check on the routed design | run 16 |
| routing layers | signals M2 to M7, M8/M9 grid | global route without overflow (11.3% of the resources used, runs 16 and 22); detailed route 0 violations (runs 16, 22); sign-off finds no net above M7 (run 17) | runs 16, 17, 22 |
| DRC | clean | sign-off DRC passes on the 228 of 1,140 windows its deck drew, routing rules 0 violations, no open or short (run 17); router 0 violations, antenna 0 (runs 16, 22) | runs 16, 17, 22 |
| LVS | clean | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | run 17 |
| static IR drop | at most 3% per rail, fed at the M9 bumps | VDD 2.64% (18.5 mV), VSS 2.84% (19.9 mV) on the workload's power | signoff ir, run 17 |
| port budgets | chest 500, rxv 450, llr 400, AXI4-Lite 900 ps | in `constraints/func.sdc`; `signoff --early` passes sdc, constrained and exceptions | run 15 |
| power | on the workload at 1 GHz | 111.4 mW at TT (SRAMs 46.7, clock 16.4, leakage 1.3 mW) | signoff power, run 17 |
| slew, capacitance | Liberty's and the SDC's limits | slew over 320 ps on 98 pins at SS (three nets; worst 579 ps at a clock gate's scan enable) (run 17). Run 28 after the ECO: every electrical item passes (slew worst 303.5 ps at SS against 320, capacitance 15.0 fF against 23.0) | signoff electrical, run 17; `signoff run --only`, run 28 |
| clock tree | ports within 50 ps of the mean arrival; clock pin slew at TT at most 60 ps | Run 28 after the ECO: port skew 36.1 ps at SS, 31.7 at TT, 29.4 at FF (0 of 892 over); clock pin slew 116.2 ps at TT on 244 of 17,874 pins (the chest window's registers). Run 17: port skew 54.8 ps at SS (86 of 890 port registers); clock slew 41.1 ps. Run 28, estimated after the hold stage: ports 41.1 ps before to 23.3 ps after the mean at SS, 20.4 before to 20.3 after at FF; SRAM pins 5.8 to 35.7 ps after the mean at SS | signoff clocks, runs 17 and 28 (`--only`); `scripts/clock_report.tcl`, run 28 |
| register comparison with the RTL | proved | passes on run 20's synthesis: 7 of 7 items, 18,111 of 18,168 registers proved, 57 compared on random cycles, 424 of 424 SRAM inputs (run 17: 5,228 registers and 91 SRAM inputs differed) | signoff rtl on run 20's `synth.odb`, `a7436da` |

Closed: the specification, interface and review table; the model and its tests; the RTL of every unit;
the testbench with bit-exact LLRs, throughput and latency; coverage and mutants (the six survivors
traced and kept, none reachable at the ports); the four-state simulation; constraints by mode; the
floorplan, power grid, placement, scan, clock tree and hold stages; routing of the frozen RTL on the
frozen outline to a GDS with no router or antenna violation at 46.0% (run 16); `make signoff` end to
end with its verdict (run 17); the hand-off views from the judged layout and the integration notes;
CI within its 20 minutes (716 s at 4 threads on a clean clone of `b89a200`); sign-off's electrical
group and its port skew items on run 28's ECO layout (`signoff run --only`).
In run 17's whole run these groups pass: lock, design, size, structure, bench, coverage, equivalence,
mutants, crossings, placement, gate-level simulation of every bench run, power grid, LVS, macros, DRC
(on the windows its deck drew), parasitics, corners, power, IR drop, exceptions, constrained, sdc,
routing and goals. The project's own checks pass on run 16's routed design, and those with a bad case
fail on it (run 17): the four-state simulation, the scan shift simulation through all 16 chains, the
SLVT share, the floorplan check (utilization, pin order, macros, scan chains) with its pin-order and
utilization bad cases, and the clock report.

Open, each in `signoff/pending` and `runs/`:
- slack and clocks: sign-off's groups on run 28's ECO layout (`--only slack,clocks,electrical`)
  left setup at SS -7.3 ps on 10 endpoints, shift hold -5.9 ps at FF on the AXI read address, and
  clock pin slew 116.2 ps at TT on 244 pins (limit 60; likely the gated groups that hang on one
  buffer beside their gate, not traced); electrical passed and its pending row is gone. That layout's
  ECO route left 443 routing violations, so it must be routed again (`make eco` redoes only that
  stage, by its content stamp) and judged by a whole `make signoff`;
- the paths that are long in logic (cells 820 to 940 ps of the 1,000 ps period, runs 20, 21 and 28)
  are not re-pipelined. After run 28's ECO the branch's distance sum (`wide_sum` into `u_distance`)
  and the QR argmin miss by up to 7.3 ps at SS, and the ECO's setup repair stops on them in every
  session. The worst QR normalize path lost 60 ps between the hold stage's estimate and the routed
  extraction (16 ps in cells, 23 in wires, 16 in the clock; run 28), which the ECO recovered;
- the ECO's session readings differ from one session to the next by up to 30 ps, in both directions
  (run 28), so only the ECO route's extraction and sign-off tell where it ended;
- the ECO route's own timing report loads SS, TT and FF in one session and reads hold that the
  one-corner readings do not (-171.0 ps at FF against +1.4 ps in run 28); it is not used;
- in run 28 the port registers lie 41.1 ps before to 23.3 ps after the mean at SS (limit 50, aim
  40) and the SRAM pins up to 35.7 ps after it (aim 20), estimated; the register spread is 103.4 ps;
- about 5,500 of the hold cells sit on scan links, because the chains are stitched by location before
  the tree; ordering the links after the tree is not done;
- placement repair stops at its 500-iteration bound (-14.8 ps against its 50 ps margin, runs 20, 28);
- the cell count is about three times the first estimate of 50,000, so the branch count is 2;
- `make signoff` from an empty build folder: on run 28's machine synthesis to the hold stage took
  40 minutes on 10 threads, routing 68 minutes (38.2 GB), the ECO's sessions 22 minutes and its
  detailed route 99 minutes with one retry (41.0 GB); the views (about 15 minutes) and the whole run
  (3 h 45 min in run 17) were last timed on the earlier machines;
- OpenROAD aborted twice in repair's last sweep once the scan flops were free to resize (runs 23,
  24); repair now skips that sweep.

The block is flat, so no flat timing across levels is needed.

## Building and testing

The test command is `make ci`. It runs the model's tests, the four-state simulation (and its bad-reset
case), and the sign-off command's lock, design, bench, mutant and coverage checks beside synthesis and
the flow through global placement, then the floorplan check (and its check on a bad pin order) and
`signoff run --early` on the placed database. CI's placement (`make global-place`) is the placement
stage's session up to global placement, without its timing-driven mode and then legalized. It places
the floorplan's database beside the power grid stage, whose supply checks must pass as well.
`make ci-flow` runs the flow's part alone. CI took 642 s at 4 threads on a clean clone of `c52fb2e`
(synthesis 439 s of it, on one core), with the flow's stages running beside it; on earlier machines,
whose synthesis took 813 to 875 s, it took 1,286 to 1,331 s (see the CI run time record in `runs/`).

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
`make eco` runs the ECO on the routed database in nine sessions (setup and slew at SS; hold at SS
and FF together; csr_clk's hold at FF and at SS; the shift mode's hold at FF and at SS; hold at TT;
setup at SS; setup and hold at SS and FF, then legalisation and the global route of the changed nets),
and routes the changed nets in detail. `make signoff` judges the ECO's layout; `LAYOUT=final` judges the routing
stage's instead, for the views, the own checks and the whole run alike. `make views` writes the
hand-off views from the same layout, as the Banian-MSD integration notes describe.

Required tools, all used where they are installed: the `signoff` command (the project's sign-off; only
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with Yosys and OpenROAD, Verilator 5, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest. The ASAP7 platform of the flow supplies the cells
and the SRAM views.

`build/` holds every result and is never committed.
