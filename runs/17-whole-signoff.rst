Run 17: ``make signoff`` from run 16's routed build
===================================================

``make signoff THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in a clean clone of ``ceb8874``, with run
16's build folder. Every stage input of ``ceb8874`` has the content that run 16 built from, so make took
synthesis to routing as built (their content stamps were unchanged) and ran the views, the whole sign-off
run and the project's own checks. The RTL is the frozen ``cc66e05``, the outline ``c999720``.

Views
-----

``flow/scripts/views.tcl``, one session a corner, wrote the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC and pin order in 416, 205 and 200 s.

Whole sign-off run
------------------

``signoff run signoff/banian_msd.toml -j 12 --record``, started by make at 09:52. The groups in the order
they reported, with the seconds from the start:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 118 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  structure    7 of 7 items passed, 168 s
   PASS  bench        14 of 14 items passed, 195 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 761 s
   PASS  crossings    4 of 4 items passed, 955 s
   PASS  placement    4 of 4 items passed, 956 s
   PASS  gatesim      22 of 22 items passed, 1188 s
   PASS  grid         7 of 7 items passed, 1425 s
   OPEN  rtl          4 of 6 items passed, 2198 s
           fail registers: 5228 of 17665 registers' next states differ from the RTL: u_qr.column_im[2][100], ...
           fail macros: 91 of 424 macro inputs differ from the RTL: u_tone_store.gen_sram[7].u_sram.u_ram/addr_in[0], ...
   PASS  lvs          7 of 7 items passed, 2310 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       7 of 7 items passed, 2525 s
   PASS  drc          3 of 3 items passed, 3198 s
           note: the deck ran on 228 of the die's 1140 windows; --seed draws others
   OPEN  electrical   7 of 13 items passed, 6578 s
           fail slew/func/SS: 98 pins over; worst u_tone_store.u_stage_clock_gate.u_icg/SE 0.5791 ns (at most 0.32), ...
           fail slew/func/TT: 91 pins over; worst the same pin, 0.5168 ns
           fail slew/func/FF: 115 pins over; worst the same pin, 0.4867 ns
           (shift: the same pins and figures)
   PASS  parasitics   3 of 3 items passed, 6596 s
   OPEN  slack        35 of 42 items passed, 6606 s
           fail setup/func/SS: -0.089914 ns, u_qr.u_rsqrt.shift_7[0]$_DFFE_PP_/QN to u_qr.column_im[6][7]$_DFFE_PP_/D;
                1179 of 36234 endpoints miss, by 32.15 ns in all
           fail hold/func/SS: -0.035527 ns, scan_in[5] to u_csr.write_data_held$_SDFF_PP0_/SI; 15 endpoints, 0.2659 ns
           fail hold/func/TT: -0.036991 ns, the same path; 61 endpoints, 0.5064 ns
           fail hold/func/FF: -0.039716 ns, the same path; 663 endpoints, 4.324 ns
           fail hold/shift/SS, TT, FF: -0.035951, -0.037343, -0.038283 ns on the same path; 25, 89 and 675 endpoints
   PASS  corners      11 of 11 items passed, 6611 s
   PASS  power        3 of 3 items passed, 8736 s
   PASS  exceptions   3 of 3 items passed, 10544 s
   PASS  constrained  19 of 19 items passed, 10544 s
   OPEN  clocks       12 of 13 items passed, 10545 s
           fail port_skew/func/SS/clk: 0.054834 ns (at most 0.05), u_llr_out.head_data[204]$_DFF_P_/CLK at 0.4211,
                mean 0.476; 86 of 890 port registers over
   PASS  sdc          22 of 22 items passed, 10546 s

   PASS  ir           2 of 2 items passed, 12166 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 175 points of power.sources
   PASS  routing      6 of 6 items passed, 13531 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN banian_msd (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The command exited 0 after 3 h 45 min (13,531 s), every own check passed and every bad case failed, so
``make signoff`` ended with status 0. This is the first whole run with a verdict: **SIGNOFF OPEN**, every
failure under its pending row. ``--record`` wrote ``runs/signoff.csv`` (18 figures), which later whole
runs are held to within 2%.

Main figures of the run (``report.json``):

.. code-block:: text

   die 379.62 x 292.95 um (111,209.7 um2), core 375.3 x 288.63 um (108,322.8 um2), utilisation 45.97%
   placed cells 170,727; cell area 22,326 um2, macro area 27,096 um2; synthesized cells 149,828, registers 17,874
   wire 879,505 um, 1,673,683 vias (M2 242,025, M3 357,803, M4 229,124, M5 31,653, M6 18,615, M7 285 um)
   power 111.4 mW on the workload at TT (macros 46.7, clock 16.4, leakage 1.3 mW)
   IR drop: VDD 2.64% (18.5 mV), VSS 2.84% (19.9 mV), limit 3%
   setup func SS -89.9 ps, TT +80.9, FF +155.9; shift SS +250.2 ps
   hold func SS -35.5, TT -37.0, FF -39.7 ps; shift SS -36.0, TT -37.3, FF -38.3 ps
   clock arrival clk SS 476.0 ps, skew 122.4 ps, port skew 54.8 ps, clock slew 41.1 ps
   coverage 99.8% lines, 99.8% branches; mutants 86.7% and 90.0% in control

Reading
-------

The function groups, the layout groups that have reported, power, the constraint groups and corners pass on
the routed layout of the frozen RTL. What fails is on the pending list, with the causes below; the
routing group passes after its confirming pass (see Routing).

- Setup misses only at SS in func, by 89.9 ps on 1,179 endpoints, led by the QR engine's reciprocal square
  root (``u_qr.u_rsqrt.shift_7``) into the column registers, then the detector branches' products
  (``bank_rb`` to ``m3``). TT and FF meet setup, and so does shift.
- Hold misses by 31 ps at FF on the SRAM write data and addresses of SRAM 5, and by 36 to 40 ps at every
  corner on ``scan_in`` ports into the CSR block's scan inputs, in both modes: these port paths are
  shorter than the clock's arrival at the capturing flops (csr_clk, 466 ps at SS) allows.
- Slew: the pins over 320 ps sit on three nets at FF. A ``BUFx2`` (``place38185``) drives the clock gates'
  scan enables across 110 um (579 ps at SS), and two placement buffers (``place33509``, BUFx5, and
  ``place37083``, BUFx10) drive 85 and 108 loads. The flow's repair at placement saw these nets with
  estimated wires.
- Clocks: 86 of 890 port registers of ``clk`` lie more than 50 ps from the mean arrival at SS (worst
  54.8 ps early, ``u_llr_out.head_data``); clock slew, which failed at TT in run 14, passes.
- The register comparison fails as in run 16's trace: synthesis reshapes the unpacked arrays.
- DRC on the drawn windows, LVS (metal and vias traced to pins), the power grid, macros and placement pass.

Routing
-------

The routing group reads the wires back from a DEF of its own and runs the router's checker in strips. At
a 17 um tile it found 340 markers (283 on M2, 57 on M3: 245 end-of-line keep-out, 58 metal spacing, 19
corner spacing, 13 end-of-line spacing, 5 minimum width), while the router's own last count was 0. The
check keeps only markers that appear again at tiles of 21.3 and 13.1 um, since a tile's edge can part a
via from its wire; each pass over the seven strips takes about 2 h 45 min here (14 GB each strip).

At 21.3 um the same strips gave 65 markers, none of them at a place and rule of the 340, so no marker
was left for the 13.1 um pass and the group passed: 0 rule violations, no open and no short on 169,429
signal nets, nothing above M7. The strips themselves took about 4 minutes each; most of the group's time
was spent waiting for the timing and IR drop jobs.

Own checks
----------

Run by make beside the command, on the routed database and netlist:

.. code-block:: text

   PASS no control output unknown after reset
   FAIL 69 unknown control outputs                         (bad case, must fail)
   PASS 16 chains shifted through
   FAIL 549 mismatches                                      (bad case: chain 5 cut)
   PASS SLVT share 8.3% (limit 35%)
   FAIL SLVT share 40.0% (limit 35%)                        (bad case)
   clk      SS    all registers    17771 pins,  420.5 to  542.9 ps, mean  476.0, skew 122.4
   clk      SS    port registers    889 pins,  421.1 to  510.9 ps, mean  458.1, skew  89.8
   clk      SS    SRAM clock pins     8 pins,  600.6 to  651.0 ps, mean  624.0, skew  50.5
   csr_clk  SS    all registers     103 pins,  463.6 to  471.3 ps, mean  466.5, skew   7.8
   clk      FF    all registers    17771 pins,  249.9 to  336.2 ps, mean  289.1, skew  86.3
   clk      FF    SRAM clock pins     8 pins,  374.0 to  416.3 ps, mean  394.4, skew  42.3
   PASS utilization: 46.0% of the core, target 46% with 1.0 points over
   PASS pin_order: 0 pins out of the order of flow/pin_order.csv
   PASS scan_chains: 16 of 16 chains traced from scan_in to the scan_out of the same index, 17870 of 17870 scan flops on them
   floorplan check: 0 failed
   FAIL pin_order: 2 pins out of the order of tests/cases/bad_pin_order.csv    (bad case)
   FAIL utilization: 50.0% of the core, target 46% with 1.0 points over       (bad case)

Every own check passes on the routed design, and each one with a bad case fails on it; the clock report
has no bad case.
