#!/usr/bin/env python3
"""SLVT share of the standard cells in a database (.odb) or a netlist (.v)."""

import argparse
import collections
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def masters_in_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write("foreach inst [[ord::get_db_block] getInsts] { puts \"MASTER [[$inst getMaster] getName]\" }\n")
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-db", path, script.name],
                                capture_output=True, text=True, check=True)
    return re.findall(r"^MASTER (\S+)$", result.stdout, re.M)


def masters_in_netlist(path):
    with open(path) as netlist:
        return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", netlist.read(), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default="build/banian_msd/final.odb")
    args = parser.parse_args()

    masters = masters_in_database(args.design) if args.design.endswith(".odb") else masters_in_netlist(args.design)
    counts = collections.Counter()
    for master in masters:
        flavor = CELL.search(master)
        if flavor and not PHYSICAL.match(master):
            counts[flavor.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL: no standard cells found in %s" % args.design)

    share = 100.0 * counts["SL"] / total
    print("cells %d: LVT %d, RVT %d, SLVT %d" % (total, counts["L"], counts["R"], counts["SL"]))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("%s SLVT share %.1f%% (limit %.0f%%)" % (verdict, share, LIMIT_PCT))
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
