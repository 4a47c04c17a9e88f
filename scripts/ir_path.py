#!/usr/bin/env python3
"""IR drop along the path into a macro"""

import argparse
import collections
import csv
import heapq
import pathlib
import re
import sys

LAYERS = ["M4", "M5", "M6", "M7", "M8", "M9"]
DBU = 1000
NODE = re.compile(r"(Node|ITermNode)_(M\d)_(-?\d+)_(-?\d+)$")
PARTS = [
    ("M9", "feed", "V8 top"),
    ("M8-M9 cuts", "V8 top", "V8 bottom"),
    ("M8", "V8 bottom", "V7 top"),
    ("M7-M8 cuts", "V7 top", "V7 bottom"),
    ("M7", "V7 bottom", "V6 top"),
    ("M6-M7 cuts", "V6 top", "V6 bottom"),
    ("M6", "V6 bottom", "V5 top"),
    ("M5-M6 cuts", "V5 top", "V5 bottom"),
    ("M5", "V5 bottom", "V4 top"),
    ("M4-M5 cuts", "V4 top", "V4 bottom"),
    ("pins to their load nodes", None, "load"),
]


def fail(message):
    print(f"ir_path: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"ir_path: {message}", flush=True)


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def read_solver_input(path):
    """Supply voltage and feed boxes (DBU) of the solver's input."""
    text = open_text(path).read()
    volts = re.search(r'^set ::so::volts "([0-9.]+)"', text, re.M)
    sources = re.search(r'^set ::so::sources \[list (.*)\]$', text, re.M)
    if not volts or not sources:
        fail(f"{path} gives no supply voltage or feed points")
    boxes = [(layer, tuple(int(value) for value in box)) for layer, *box in
             re.findall(r'\[list "(M\d)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))]
    if not boxes:
        fail(f"{path}: unreadable feed points")
    return float(volts.group(1)), boxes


def read_deck(path):
    """Resistors between nodes from M4 up, and every instance's terminal nodes."""
    ohms = {}
    terminals = collections.defaultdict(list)
    sinks = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("* Sinks"):
                sinks = True
                break
            if not line.startswith("R"):
                continue
            fields = line.split()
            try:
                first = NODE.match(fields[1])
                second = NODE.match(fields[2])
                value = float(fields[3].split("=")[1])
            except (IndexError, ValueError):
                fail(f"{path}: unreadable line {number}")
            if not first or not second:
                continue
            if first.group(1) == "ITermNode" or second.group(1) == "ITermNode":
                base, other = (first, second) if first.group(1) == "ITermNode" else (second, first)
                if other.group(2) in LAYERS:
                    terminals[(int(base.group(3)), int(base.group(4)))].append(
                        (other.group(2), (int(other.group(3)), int(other.group(4)))))
                continue
            if first.group(2) not in LAYERS or second.group(2) not in LAYERS:
                continue
            a = (first.group(2), (int(first.group(3)), int(first.group(4))))
            b = (second.group(2), (int(second.group(3)), int(second.group(4))))
            ohms[(a, b) if a <= b else (b, a)] = value
    if not sinks or not ohms:
        fail(f"{path} holds no complete resistive network")
    return ohms, terminals


def read_segments(path, ohms):
    """Segments from M4 up with their current and resistance."""
    segments = []
    unmatched = 0
    with open_text(path) as handle:
        header = handle.readline().strip().split(",")
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                      "Node1 X location", "Node1 Y location", "Current"]:
            fail(f"{path} is not a segment file")
        for number, line in enumerate(handle, start=2):
            fields = line.split(",")
            if fields[0] not in LAYERS or len(fields) != 7 or fields[3] not in LAYERS:
                if len(fields) != 7:
                    fail(f"{path}: unreadable line {number}")
                continue
            try:
                a = (fields[0], (round(float(fields[1]) * DBU), round(float(fields[2]) * DBU)))
                b = (fields[3], (round(float(fields[4]) * DBU), round(float(fields[5]) * DBU)))
                amps = float(fields[6])
            except ValueError:
                fail(f"{path}: unreadable line {number}")
            pair = (a, b) if a <= b else (b, a)
            if pair not in ohms:
                unmatched += 1
                continue
            segments.append((pair[0], pair[1], amps, ohms[pair]))
    if not segments:
        fail(f"{path} holds no segments from M4 up")
    return segments, unmatched


def read_voltages(path):
    """Each instance's supply node (DBU) and voltage."""
    instances = {}
    with open_text(path) as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or not {"Instance", "X location", "Y location", "Voltage"} <= set(rows.fieldnames):
            fail(f"{path} is not a voltage file")
        for row in rows:
            try:
                point = (round(float(row["X location"]) * DBU), round(float(row["Y location"]) * DBU))
                instances[row["Instance"].replace("\\", "")] = (point, float(row["Voltage"]))
            except (ValueError, TypeError):
                fail(f"{path}: unreadable line {rows.line_num}")
    return instances


def read_macros(path):
    outlines = {}
    pins = collections.defaultdict(list)
    with open_text(path) as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or not {"instance", "layer", "x0", "y0", "x1", "y1"} <= set(rows.fieldnames):
            fail(f"{path} is not a macro file")
        for row in rows:
            try:
                box = tuple(int(row[name]) for name in ("x0", "y0", "x1", "y1"))
            except (ValueError, TypeError):
                fail(f"{path}: unreadable line {rows.line_num}")
            if row["layer"] == "outline":
                outlines[row["instance"]] = box
            else:
                pins[row["instance"]].append((row["layer"], box))
    if not outlines:
        fail(f"{path} holds no macros")
    return outlines, pins


# Every node of a network fed only at its sources has a path of rising
# voltage back to one, and no path rises by more than the voltage between its
# ends, so the cheapest sum of I R to a feed point is the node's drop.
def solve(segments, sources):
    """Drop of every node from the feed points, in volts."""
    graph = collections.defaultdict(list)
    for a, b, amps, ohms in segments:
        graph[a].append((b, amps * ohms))
        graph[b].append((a, amps * ohms))
    heap = []
    for node in graph:
        if any(layer == node[0] and inside(box, node[1]) for layer, box in sources):
            heap.append((0.0, node))
    if not heap:
        fail("no node lies on a feed point")
    fed = len(heap)
    heapq.heapify(heap)
    drop = {}
    while heap:
        value, node = heapq.heappop(heap)
        if node in drop:
            continue
        drop[node] = value
        for other, step in graph[node]:
            if other not in drop:
                heapq.heappush(heap, (value + step, other))
    return drop, fed


def take_apart(outline, pins, loads, segments, drop):
    """Current-weighted mean drop at each level of the path into one macro."""
    pin_layer = pins[0][0]
    on_pin = lambda node: node[0] == pin_layer and any(inside(box, node[1]) for _, box in pins)
    sums = collections.defaultdict(lambda: [0.0, 0.0])
    crossings = set()
    for a, b, amps, _ in segments:
        if a[0] == b[0] or not inside(outline, a[1]):
            continue
        lower, upper = (a, b) if a[0] < b[0] else (b, a)
        cut = "V" + lower[0][1]
        if pin_layer == "M6" and cut in ("V4", "V5"):
            continue
        if pin_layer == "M6" and cut == "V6" and not on_pin(lower):
            continue
        if pin_layer == "M4" and cut == "V4" and not on_pin(lower):
            continue
        if cut == "V" + pin_layer[1]:
            crossings.add(lower[1])
        for label, node in ((f"{cut} top", upper), (f"{cut} bottom", lower)):
            sums[label][0] += amps * drop[node]
            sums[label][1] += amps
    for node, amps in loads:
        sums["load"][0] += amps * drop[node]
        sums["load"][1] += amps
    sums["feed"] = [0.0, 1.0]
    levels = {label: total / weight for label, (total, weight) in sums.items() if weight > 0}
    return levels, len(crossings)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=pathlib.Path, help="the sign-off run's folder (its ir/ and layout/)")
    parser.add_argument("network", type=pathlib.Path, help="folder of scripts/ir_network.tcl's deck and macro pins")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--macro", action="append", default=[],
                        help="instance to take apart (default: every lane and the descriptor SRAM)")
    args = parser.parse_args()
    wanted = args.macro or ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_desc.u_macro"]
    ground = args.net == "VSS"

    supply, sources = read_solver_input(args.run / "ir" / f"{args.net}.tcl")
    say(f"{args.net}: supply {supply} V, {len(sources)} feed boxes")
    ohms, terminals = read_deck(args.network / f"{args.net}.sp")
    say(f"{args.net}: {len(ohms)} resistors from M4 up in the deck")
    segments, unmatched = read_segments(args.run / "ir" / f"{args.net}.current.csv", ohms)
    say(f"{args.net}: {len(segments)} segments from M4 up, {unmatched} without a resistor")
    if unmatched:
        fail(f"{unmatched} segments of the current file are not in the deck: the deck is of another layout")
    instances = read_voltages(args.run / "ir" / f"{args.net}.voltage.csv")
    outlines, pins = read_macros(args.network / f"{args.net}.macros.csv")
    drop, fed = solve(segments, sources)
    say(f"{args.net}: {fed} feed nodes, {len(drop)} nodes reached")

    # Net current into each node
    balance = collections.defaultdict(float)
    for a, b, amps, _ in segments:
        high, low = (a, b) if drop[a] <= drop[b] else (b, a)
        balance[high] -= amps
        balance[low] += amps

    rows = []
    for name in wanted:
        if name not in outlines or name not in pins or name not in instances:
            fail(f"no macro {name} with {args.net} pins and a voltage")
        point, volts = instances[name]
        load_nodes = terminals.get(point, [])
        if not load_nodes:
            fail(f"the deck ties no node to {name}")
        loads = [(node, balance[node]) for node in load_nodes]
        levels, crossings = take_apart(outlines[name], pins[name], loads, segments, drop)
        solver = 1e3 * (volts if ground else supply - volts)
        spread = [1e3 * drop[node] for node, _ in loads]
        amps = [1e3 * value for _, value in loads]
        say(f"{args.net} {name}: {len(pins[name])} pin shapes, {crossings} cut arrays onto them, "
            f"{len(load_nodes)} load nodes taking {sum(amps):.1f} mA ({min(amps):.2f} to {max(amps):.2f} mA each)")
        say(f"{args.net} {name}: solver {solver:.2f} mV at the instance, derived {min(spread):.2f} to "
            f"{max(spread):.2f} mV at its load nodes")
        rows.append((name, solver, levels))

    # Parts of the path
    print(f"\n{args.net}: drop in each part of the path (mV), current-weighted at each level")
    print(f"{'part':26s}" + "".join(f"{name:>16s}" for name, _, _ in rows))
    for label, upper, lower in PARTS:
        if not any(lower in levels and (upper is None or upper in levels) for _, _, levels in rows):
            continue
        cells = []
        for _, _, levels in rows:
            level = upper or next((f"V{k} bottom" for k in range(4, 9) if f"V{k} bottom" in levels), None)
            top = levels.get(level)
            if lower in levels and top is not None:
                cells.append(f"{1e3 * (levels[lower] - top):16.2f}")
            else:
                cells.append(f"{'':16s}")
        print(f"{label:26s}" + "".join(cells))
    print(f"{'total at the load nodes':26s}" + "".join(f"{1e3 * levels['load']:16.2f}" for _, _, levels in rows))
    print(f"{'solver, at the instance':26s}" + "".join(f"{solver:16.2f}" for _, solver, _ in rows))


if __name__ == "__main__":
    main()
