#!/usr/bin/env python3
"""Scan shift simulation of the routed netlist through every chain, in Icarus."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
PROJECT_MODELS = os.path.join(ROOT, "tests/models")
SHIFT_PERIOD_NS = 5
# The kit's flops update QN in the same time step as their clock. Behind a clock tree of
# zero-delay gates the next flop can then see the new value, so QN gets this delay.
CLOCK_TO_Q_NS = 0.05


def read_chains(path):
    chains = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "chain":
                index = int(fields[1])
                if fields[2:4] != ["scan_in[%d]" % index, "scan_out[%d]" % index]:
                    sys.exit("FAIL: chain %d runs from %s to %s" % (index, fields[2], fields[3]))
                chains.append({"index": index, "length": int(fields[5]), "parity": int(fields[7]), "flops": []})
            elif fields and chains:
                chains[-1]["flops"].append(fields[0])
    return chains


def break_chain(netlist, chain, path):
    """Copy of the netlist with the scan input of the chain's middle flop tied low."""
    flop = chain["flops"][len(chain["flops"]) // 2]
    with open(netlist) as source:
        text = source.read()
    escaped = re.escape(flop)
    instance = re.search(r"(\\)?%s\s*\((.*?)\);" % escaped, text, re.S)
    if instance is None:
        sys.exit("FAIL: flop %s of chain %d is not in %s" % (flop, chain["index"], netlist))
    body = instance.group(2)
    broken = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", body, count=1)
    if broken == body:
        sys.exit("FAIL: flop %s has no SI connection" % flop)
    with open(path, "w") as out:
        out.write(text[:instance.start(2)] + broken + text[instance.end(2):])
    print("chain %d broken at %s" % (chain["index"], flop))


def write_cell_models(path):
    """Kit models of the RVT cells, with LVT and SLVT copies under their own names."""
    text = ""
    for name in sorted(os.listdir(CELL_MODELS)):
        if name.startswith("asap7sc7p5t_") or name == "empty.v":
            with open(os.path.join(CELL_MODELS, name)) as model:
                text += model.read() + "\n"
    text = re.sub(r"buf \(QN, (\w+)\);", r"buf #(%g) (QN, \1);" % CLOCK_TO_Q_NS, text)
    primitives = "\n".join(dict.fromkeys(re.findall(r"^primitive .*?^endprimitive", text, re.S | re.M)))
    modules = re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    with open(path, "w") as out:
        out.write(primitives + "\n")
        for vt in ("R", "L", "SL"):
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, module, count=1) + "\n\n")


def top_inputs(netlist):
    with open(netlist) as source:
        text = source.read()
    header = re.search(r"^module banian_msd\b.*?;(.*?)^\s*(wire|[A-Za-z]\w*_ASAP7_75t_)", text, re.S | re.M).group(1)
    return re.findall(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header, re.M)


def write_testbench(path, netlist, chains, cycles):
    ties = []
    for width, name in top_inputs(netlist):
        if name not in ("clk", "scan_en", "test_mode", "scan_in", "rst_n", "csr_rst_n"):
            ties.append("    .%s('0)," % name)
    checks = []
    for chain in chains:
        checks.append("      check(%d, %d, %d, cycle, scan_out[%d]);" % (
            chain["index"], chain["length"], chain["parity"], chain["index"]))
    with open(path, "w") as out:
        out.write("""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = %(cycles)d;
  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic scan_en = 1'b0;
  realtime scan_en_rise = -1.0;
  wire [15:0] scan_out;
  logic [15:0] history [0:CYCLES];
  int errors = 0;

  banian_msd dut (
%(ties)s
    .clk(clk),
    .rst_n(1'b1),
    .csr_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #%(half)g clk = ~clk;

  // A bit entered before rising edge i leaves a chain of length L after edge i + L - 1.
  task automatic check(int chain, int length, int parity, int cycle, logic value);
    logic expected;
    // The shift constraints give scan_en two cycles to scan_out, so no compare may follow its rise
    // within one cycle.
    if (scan_en_rise < 0.0 || $realtime - scan_en_rise < %(period)g) begin
      $display("chain %%0d cycle %%0d: scan_out compared within a cycle of scan_en rising", chain, cycle);
      errors++;
    end
    if (cycle >= length) begin
      expected = history[cycle - length + 1][chain] ^ parity[0];
      if (value !== expected) begin
        if (errors < 20) $display("chain %%0d cycle %%0d: scan_out %%b, expected %%b", chain, cycle, value, expected);
        errors++;
      end
    end
  endtask

  initial begin
    // scan_out stays low until scan_en rises, a whole cycle ahead of the first shift edge
    @(posedge clk);
    #(%(half)g / 2);
    if (scan_out !== '0) begin
      $display("scan_out %%b with scan_en low", scan_out);
      errors++;
    end
    scan_en = 1'b1;
    scan_en_rise = $realtime;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = $urandom;
      history[cycle] = scan_in;
      @(posedge clk);
      #(%(half)g / 2);
%(checks)s
    end
    if (errors == 0) $display("PASS %(count)d chains shifted through");
    else $display("FAIL %%0d mismatches", errors);
    $finish;
  end
endmodule
""" % {
            "cycles": cycles,
            "ties": "\n".join(ties),
            "half": SHIFT_PERIOD_NS / 2,
            "period": SHIFT_PERIOD_NS,
            "count": len(chains),
            "checks": "\n".join(checks),
        })


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/banian_msd/final.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/banian_msd/scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/banian_msd/scan_sim"))
    parser.add_argument("--break-chain", type=int, help="tie the scan input of one flop of this chain low")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if len(chains) != 16:
        sys.exit("FAIL: %s lists %d chains, not 16" % (args.chains, len(chains)))
    os.makedirs(args.work, exist_ok=True)
    netlist = args.netlist
    if args.break_chain is not None:
        netlist = os.path.join(args.work, "broken.v")
        break_chain(args.netlist, chains[args.break_chain], netlist)
    models = os.path.join(args.work, "cells.v")
    testbench = os.path.join(args.work, "scan_shift_tb.sv")
    binary = os.path.join(args.work, "scan_shift_tb.vvp")
    write_cell_models(models)
    cycles = 2 * max(chain["length"] for chain in chains) + 8
    write_testbench(testbench, netlist, chains, cycles)

    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", testbench, models,
                    os.path.join(PROJECT_MODELS, "fakeram7_2048x39.v"), netlist], check=True)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "PASS" not in result.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
