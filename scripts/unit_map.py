#!/usr/bin/env python3
"""Picture of where each unit's registers are placed, from a placed database."""

import argparse
import os
import struct
import subprocess
import tempfile
import zlib

# Registers keep their RTL names through synthesis; gates and buffers do not and are drawn grey.
UNITS = [
    ("u_qr.u_rsqrt.", (220, 0, 0)),
    ("u_qr.", (250, 170, 170)),
    ("u_detector.", (0, 0, 230)),
    ("u_tone_store.", (0, 150, 0)),
    ("u_llr_out.", (190, 0, 190)),
]
OTHER_REGISTER = (120, 120, 120)
GATE = (222, 222, 222)
MACRO = (255, 230, 150)

DUMP = """
read_db {odb}
set block [ord::get_db_block]
set core [$block getCoreArea]
set out [open {out} w]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {{
  set box [$inst getBBox]
  set kind [expr {{[[$inst getMaster] isBlock] ? "macro" : "cell"}}]
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
close $out
"""


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        dump = os.path.join(work, "cells.txt")
        script = os.path.join(work, "dump.tcl")
        with open(script, "w") as out:
            out.write(DUMP.format(odb=os.path.abspath(args.odb), out=dump))
        subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], check=True,
                       stdout=subprocess.DEVNULL)
        with open(dump) as source:
            lines = [line.split() for line in source]

    _, lx, ly, ux, uy = lines[0]
    lx, ly, ux, uy = (int(value) / 1000.0 for value in (lx, ly, ux, uy))
    width = int((ux - lx) * args.scale) + 1
    height = int((uy - ly) * args.scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, color):
        for y in range(max(y0, 0), min(y1, height)):
            for x in range(max(x0, 0), min(x1, width)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(color)

    def to_pixels(x, y):
        return int((x / 1000.0 - lx) * args.scale), int((uy - y / 1000.0) * args.scale)

    cells = []
    for kind, name, bx0, by0, bx1, by1 in lines[1:]:
        bx0, by0, bx1, by1 = int(bx0), int(by0), int(bx1), int(by1)
        if kind == "macro":
            x0, y1 = to_pixels(bx0, by0)
            x1, y0 = to_pixels(bx1, by1)
            fill(x0, y0, x1, y1, MACRO)
            continue
        color = GATE
        if "$_" in name:
            color = next((unit_color for prefix, unit_color in UNITS if name.startswith(prefix)), OTHER_REGISTER)
        cells.append((color != GATE, color, to_pixels((bx0 + bx1) // 2, (by0 + by1) // 2)))

    # gates first, so registers are drawn over them
    for _, color, (x, y) in sorted(cells, key=lambda cell: cell[0]):
        fill(x, y, x + 2, y + 2, color)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
