#!/usr/bin/env python3
"""Writes signoff/bumps.toml, the supply feed points for the static IR drop check."""

import argparse

# M9 straps as flow/scripts/pdn.tcl lays them: 1.6 um wide, VSS then VDD 3.2 um apart, a pair
# every 25 um, running up the die from 2.151 to 290.799 um.
STRAP_PITCH = 25.0
FIRST_CENTER = {"VSS": 7.16, "VDD": 10.36}
STRAP_TOP = 290.799
DIE = (379.62, 292.95)

# Bumps of each rail stand 50 um apart, and the VSS array sits 25 um off the VDD array in both
# directions. A bump pad is 16 um across, so its strap is fed at five points along it.
BUMP_PITCH = 50.0
PAD_POINTS = (-8.0, -4.0, 0.0, 4.0, 8.0)


def bumps(rail):
    offset = 0.0 if rail == "VDD" else BUMP_PITCH / 2
    xs = []
    x = FIRST_CENTER[rail] + offset
    while x < DIE[0]:
        xs.append(x)
        x += BUMP_PITCH
    rows = int((STRAP_TOP - 2 * max(PAD_POINTS)) // BUMP_PITCH) + 1
    first_y = (DIE[1] - (rows - 1) * BUMP_PITCH) / 2 + offset
    ys = [first_y + row * BUMP_PITCH for row in range(rows) if first_y + row * BUMP_PITCH + max(PAD_POINTS) < STRAP_TOP]
    return [(x, y) for x in xs for y in ys]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", default="signoff/bumps.toml")
    args = parser.parse_args()

    lines = ["# Supply bumps on the M9 straps, for the static IR drop check.",
             "# Written by scripts/bump_sources.py; edit that script, not this file.", "", "[power]"]
    for rail in ("VDD", "VSS"):
        points = [f'["M9", {x:.2f}, {y + dy:.2f}]' for x, y in bumps(rail) for dy in PAD_POINTS]
        lines.append(f"# {rail}: {len(points) // len(PAD_POINTS)} bumps")
        lines.append(f"sources.{rail} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
