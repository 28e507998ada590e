#!/usr/bin/env python3
"""Split timing paths into cell delay, wire delay and clock skew.

Reads an OpenSTA report written with
  report_checks -path_delay max -group_path_count N -endpoint_path_count 1
    -fields {input_pin slew capacitance fanout} -format full_clock_expanded
and prints one row a path, then a summary of how many paths are long in logic.
"""

import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*((?:{NUMBER}|\d+)(?:\s+(?:{NUMBER}|\d+))*)\s+([\^v])\s+(\S+)")


def parse(text, group):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        path_group = re.search(r"Path Group: (.+)", block)
        if not path_group:
            raise ValueError(f"no path group on the path to {end}")
        if path_group.group(1).strip() != group or "(input port" in block.split("Endpoint:")[0]:
            continue
        slack = re.search(rf"({NUMBER})\s+slack", block)
        if not slack:
            raise ValueError(f"no slack in the path to {end}")
        period_match = re.findall(rf"({NUMBER})\s+({NUMBER})\s+clock \S+ \(rise edge\)", block)
        if len(period_match) < 2:
            raise ValueError(f"the path to {end} lacks its capture clock; use -format full_clock_expanded")
        capture_edge = float(period_match[1][1])
        sections = re.split(r"data arrival time", block)
        launch_lines = sections[0].splitlines()
        capture_lines = sections[1].splitlines()

        if not re.search(r"Endpoint: \S+\s+\(rising edge-triggered flip-flop", block):
            continue
        launch_pin = start + "/CLK"
        capture_pin = end + "/CLK"
        cell = wire = 0.0
        launch = None
        for line in launch_lines:
            match = ROW.match(line)
            if not match:
                continue
            values = match.group(1).split()
            pin = match.group(3)
            delay, time = float(values[-2]), float(values[-1])
            if launch is None:
                if pin == launch_pin:
                    launch = time
                continue
            if len(values) >= 5:
                cell += delay
            else:
                wire += delay
        capture = None
        for line in capture_lines:
            match = ROW.match(line)
            if match and match.group(3) == capture_pin:
                capture = float(match.group(1).split()[-1]) - capture_edge
                break
        if launch is None or capture is None:
            raise ValueError(f"no clock pin found on the path to {end}")
        paths.append(dict(start=start, end=end, slack=float(slack.group(1)), cell=cell, wire=wire,
                          launch=launch, capture=capture))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--period", type=float, default=1.0, help="clock period in the report's unit")
    parser.add_argument("--logic", type=float, default=0.7, help="share of the period that makes a path long in logic")
    parser.add_argument("--group", default="clk", help="path group read; paths from ports are left out")
    args = parser.parse_args()

    paths = parse(open(args.report).read(), args.group)
    if not paths:
        sys.exit("FAIL: no path in the report")
    print(f"{'slack':>8} {'cells':>7} {'wires':>7} {'skew':>7}  class  endpoint")
    counts = {}
    for path in paths:
        skew = path["launch"] - path["capture"]
        if path["cell"] > args.logic * args.period:
            kind = "logic"
        elif path["wire"] > max(skew, 0.0) and path["wire"] > 0.15 * args.period:
            kind = "wire"
        elif skew > 0.05 * args.period:
            kind = "skew"
        else:
            kind = "mixed"
        counts[kind] = counts.get(kind, 0) + 1
        print(f"{path['slack']:8.4f} {path['cell']:7.4f} {path['wire']:7.4f} {skew:7.4f}  {kind:5}  {path['end']}")
    print("paths: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
