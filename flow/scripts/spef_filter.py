#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, one name a line.

The ECO sessions load the routed SPEF for every net whose wires the ECO kept. A net that gained
or lost pins has no valid wires there, so it is left out and keeps the placement estimate.
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_filter.py IN.spef NETS.txt OUT.spef")
    source, names, target = sys.argv[1:]
    dropped = {line.strip() for line in open(names) if line.strip()}
    index = {}
    removed = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                if name.strip() in dropped:
                    index[key] = name.strip()
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = key in index or key in dropped
                if skipping:
                    removed += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_filter: {removed} of {len(dropped)} listed nets were in the SPEF and are left out")


if __name__ == "__main__":
    main()
