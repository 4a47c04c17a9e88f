#!/usr/bin/env python3
"""Write a copy of the lane's DEF with the top's supply metal above it.

    lane_top_metal.py TOP_DEF LANE_DEF OUT_DEF [--instance u_lane0]
                      [--layers M7,M8,M9]

The lane is extracted on its own, without the top's straps that run over it
(M7 pairs on a 2.7 um pitch, M8 and M9). This script takes the supply wires
of those layers that the top's DEF draws over one lane instance, clips them
to the lane's outline, moves them into the lane's coordinates and adds them
to the lane's VDD and VSS special nets, so that an extraction of the copy sees
the metal that lies above the lane's M6 wires in the chip. Vias are left out.

It fails on a DEF without the instance, without an unrotated placement of it,
without SPECIALNETS or without the lane's VDD and VSS nets, and when it finds
no wire to add.
"""

import argparse
import re
import sys

WIRE = re.compile(
    r"(?:NEW|ROUTED)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*(?:-?\d+\s*)?\)")


def fail(message):
    print(f"lane_top_metal: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_header(path):
    """Return the DEF's DIEAREA box and its lines up to COMPONENTS' end."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                return numbers[:4]
    fail(f"{path} has no DIEAREA")


def find_instance(path, instance):
    pattern = re.compile(r"^\s*-\s+" + re.escape(instance) + r"\s+(\S+)\s+\+\s+(?:FIXED|PLACED)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    fail(f"{path} has no placed instance {instance}")


def top_wires(path, layers, box):
    """Supply wires of the given layers whose centre line crosses box, clipped."""
    x0, y0, x1, y1 = box
    wires = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            header = re.match(r"^\s*-\s+(\S+)", line)
            if header:
                net = header.group(1)
            if net not in wires:
                continue
            for match in WIRE.finditer(line):
                layer, width = match.group(1), int(match.group(2))
                if layer not in layers:
                    continue
                ax, ay = int(match.group(3)), int(match.group(4))
                bx = ax if match.group(5) == "*" else int(match.group(5))
                by = ay if match.group(6) == "*" else int(match.group(6))
                if ax == bx:
                    if not x0 <= ax <= x1:
                        continue
                    low, high = max(min(ay, by), y0), min(max(ay, by), y1)
                    if low >= high:
                        continue
                    wires[net].append((layer, width, ax, low, ax, high))
                elif ay == by:
                    if not y0 <= ay <= y1:
                        continue
                    low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
                    if low >= high:
                        continue
                    wires[net].append((layer, width, low, ay, high, ay))
    if not in_special:
        fail(f"{path} has no SPECIALNETS")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_def")
    parser.add_argument("lane_def")
    parser.add_argument("out_def")
    parser.add_argument("--instance", default="u_lane0")
    parser.add_argument("--layers", default="M7,M8,M9")
    args = parser.parse_args()
    layers = set(args.layers.split(","))

    lx0, ly0, lx1, ly1 = read_header(args.lane_def)
    master, ox, oy, orient = find_instance(args.top_def, args.instance)
    if orient != "N":
        fail(f"{args.instance} is placed {orient}; only N is handled")
    box = (ox + lx0, oy + ly0, ox + lx1, oy + ly1)
    wires = top_wires(args.top_def, layers, box)
    count = {net: len(shapes) for net, shapes in wires.items()}
    if not all(count.values()):
        fail(f"no top wire on {args.layers} over {args.instance} for {[n for n, c in count.items() if not c]}")

    added = {"VDD": False, "VSS": False}
    net = None
    in_special = False
    with open(args.lane_def) as src, open(args.out_def, "w") as out:
        for line in src:
            out.write(line)
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                in_special = False
                continue
            if not in_special:
                continue
            header = re.match(r"^\s*-\s+(\S+)", line)
            if header:
                net = header.group(1)
            if net in added and not added[net] and re.search(r"\+\s+ROUTED\s", line):
                if line.rstrip().endswith(";"):
                    fail(f"{args.lane_def}: net {net} ends on its first wire")
                for layer, width, ax, ay, bx, by in wires[net]:
                    out.write(f"      NEW {layer} {width} + SHAPE STRIPE ( {ax - ox} {ay - oy} ) "
                              f"( {bx - ox} {by - oy} )\n")
                added[net] = True
    if not all(added.values()):
        fail(f"{args.lane_def} lacks routed special nets {[n for n, a in added.items() if not a]}")
    per_layer = {}
    for net, shapes in wires.items():
        for shape in shapes:
            per_layer[(net, shape[0])] = per_layer.get((net, shape[0]), 0) + 1
    summary = ", ".join(f"{net} {layer} {n}" for (net, layer), n in sorted(per_layer.items()))
    print(f"lane_top_metal: PASS {args.out_def}: {master} {args.instance} at ({ox}, {oy}); added {summary}")


if __name__ == "__main__":
    main()
