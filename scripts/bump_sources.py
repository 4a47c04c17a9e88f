#!/usr/bin/env python3
"""Bump feed points for the top's IR drop check.

Rewrites the [power] table at the end of signoff/nra.toml. Bumps stand on a
50 um grid, VDD and VSS in turn along each column and across each row. The
grid script lays M9 over the whole block in 1.8 um straps, VSS and VDD in
turn 3 um apart, and a bump's 16 um pad lands on every strap of its own rail
that lies wholly under it. Each bump feeds each of those straps at the pad's
centre and 6 um either side.
"""
import argparse
import pathlib
import sys

MARK = "# IR drop:"

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("config", type=pathlib.Path)
parser.add_argument("--x0", type=float, default=22.3, help="first column (um), TOP_BUMP_X0 of the flow")
parser.add_argument("--y0", type=float, default=16.6, help="first row (um)")
parser.add_argument("--columns", type=int, default=14)
parser.add_argument("--rows", type=int, default=9)
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0, help="bump pad width (um)")
parser.add_argument("--pad-points", type=int, default=3, help="feed points along a strap under a pad")
parser.add_argument("--strap-width", type=float, default=1.8)
parser.add_argument("--strap-pitch", type=float, default=6.0, help="pitch of each rail's M9 straps (um)")
# The grid script's first straps, as the grid ECO lays them
parser.add_argument("--vss-strap", type=float, default=3.16, help="centre of the first VSS strap (um)")
parser.add_argument("--vdd-strap", type=float, default=6.16, help="centre of the first VDD strap (um)")
args = parser.parse_args()

# Points along a pad, spread evenly over its middle (2 um short of each end),
# and each rail's straps wholly under a pad at x
span = args.pad - 4.0
along = [round(-span / 2 + k * span / (args.pad_points - 1), 3) for k in range(args.pad_points)]


def straps(net, x):
    first = args.vdd_strap if net == "VDD" else args.vss_strap
    reach = (args.pad - args.strap_width) / 2
    count = int((x + reach - first) // args.strap_pitch) + 1
    centres = [first + k * args.strap_pitch for k in range(count)]
    return [round(c, 3) for c in centres if abs(c - x) <= reach]


points = {"VDD": [], "VSS": []}
for column in range(args.columns):
    for row in range(args.rows):
        net = "VSS" if (column + row) % 2 == 0 else "VDD"
        x = args.x0 + column * args.pitch
        y = args.y0 + row * args.pitch
        points[net].append([(sx, round(y + dy, 3)) for sx in straps(net, x) for dy in along])

lines = [
    MARK + " VDD and VSS bumps in turn on a 50 um grid, both rails in every",
    "# column, over the M9 straps that the grid script lays over the block.",
    f"# Columns at x = {args.x0} + 50i um, rows at y = {args.y0} + 50j um; the bump",
    "# at column i and row j is VSS where i + j is even. Each bump feeds the",
    "# straps of its rail that lie under its 16 um pad, at its centre and 6 um",
    "# either side.",
    "# Written by scripts/bump_sources.py.",
    "[power]",
]
for net in ("VDD", "VSS"):
    lines.append(f"sources.{net} = [")
    for bump in points[net]:
        lines.append("  " + ", ".join(f'["M9", {x}, {y}]' for x, y in bump) + ",")
    lines.append("]")

text = args.config.read_text()
start = text.find(MARK)
if start < 0:
    sys.exit(f"bump_sources: no '{MARK}' block in {args.config}")
args.config.write_text(text[:start] + "\n".join(lines) + "\n")
print(f"bump_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS bumps written to {args.config}")
