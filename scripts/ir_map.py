#!/usr/bin/env python3
"""IR drop map"""

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: FAIL: {message}")
    sys.exit(1)


def read_points(path, supply, ground):
    """Read a voltage file and return (x, y, drop in volts, instance) for each pin."""
    points = []
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle)
            needed = {"X location", "Y location", "Voltage"}
            if rows.fieldnames is None or not needed <= set(rows.fieldnames):
                fail(f"{path} has no columns {sorted(needed)}")
            for row in rows:
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    fail(f"{path}: unreadable line {rows.line_num}")
                drop = volts if ground else supply - volts
                points.append((x, y, drop, row.get("Instance", "").replace("\\", "")))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not points:
        fail(f"{path} holds no pins")
    return points


def read_outlines(path, points):
    """Outline of each macro named in the file, with its instance's drop."""
    outlines = []
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle)
            needed = {"instance", "layer", "x0", "y0", "x1", "y1"}
            if rows.fieldnames is None or not needed <= set(rows.fieldnames):
                fail(f"{path} has no columns {sorted(needed)}")
            for row in rows:
                if row["layer"] != "outline":
                    continue
                try:
                    box = [int(row[name]) / 1000.0 for name in ("x0", "y0", "x1", "y1")]
                except ValueError:
                    fail(f"{path}: unreadable line {rows.line_num}")
                if row["instance"] not in points:
                    fail(f"{path}: {row['instance']} has no voltage")
                outlines.append((box, points[row["instance"]]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not outlines:
        fail(f"{path} holds no macro outline")
    return outlines


def read_def_outlines(def_path, lef_paths, points):
    """Outline of each placed macro of the LEF files, from a DEF, with its instance's drop."""
    sizes = {}
    for lef in lef_paths:
        master = None
        try:
            with open(lef) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        master = words[1]
                    elif master and words[:1] == ["SIZE"] and len(words) > 3:
                        sizes[master] = (float(words[1]), float(words[3]))
                        master = None
        except (OSError, ValueError) as error:
            fail(f"cannot read a macro size from {lef}: {error}")
    if not sizes:
        fail(f"no macro size in {' '.join(lef_paths)}")

    # Read the COMPONENTS statements, which may run over several lines
    units = None
    statements = []
    try:
        with open(def_path) as handle:
            inside = False
            text = ""
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif inside:
                    text += " " + line
                    if ";" in line:
                        statements.append(text.split())
                        text = ""
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    if units is None:
        fail(f"{def_path} gives no units")

    outlines = []
    for words in statements:
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        name = words[1].replace("\\", "")
        if "(" not in words:
            fail(f"{def_path}: {name} is not placed")
        at = words.index("(")
        try:
            x = float(words[at + 1]) / units
            y = float(words[at + 2]) / units
        except (IndexError, ValueError):
            fail(f"{def_path}: unreadable placement of {name}")
        width, height = sizes[words[2]]
        if words[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name not in points:
            fail(f"{def_path}: {name} has no voltage")
        outlines.append(([x, y, x + width, y + height], points[name]))
    if not outlines:
        fail(f"{def_path} places no macro of {' '.join(lef_paths)}")
    return outlines


# Digits, point and per cent sign, three pixels wide and five high
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
}


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (0, 0, 160)), (0.35, (0, 170, 255)), (0.6, (40, 220, 40)),
             (0.8, (255, 220, 0)), (1.0, (230, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv", help="the solver's voltage file of one net")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is its voltage")
    parser.add_argument("--die", type=float, nargs=2, metavar=("W", "H"), required=True, help="die size in um")
    parser.add_argument("--tile", type=float, default=1.0, help="tile edge in um")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--full-scale-pct", type=float, required=True,
                        help="drop shown in red, in percent of the supply")
    parser.add_argument("--limit-pct", type=float,
                        help="limit in percent of the supply: outlined on the map and marked on the scale")
    parser.add_argument("--macros", help="macro outlines (scripts/ir_network.tcl), each filled with its instance's drop")
    parser.add_argument("--def", dest="def_file",
                        help="placed layout whose macros of the --lef files are each filled with the instance's drop")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the macros that --def places")
    args = parser.parse_args()
    if bool(args.def_file) != bool(args.lef):
        fail("--def and --lef go together")

    # Bin the pins into tiles, keeping the worst drop of each
    points = read_points(args.voltage_csv, args.supply, args.ground)
    columns = max(1, int(args.die[0] / args.tile + 0.999))
    rows = max(1, int(args.die[1] / args.tile + 0.999))
    worst = [None] * (columns * rows)

    def mark(x, y, drop):
        column = min(columns - 1, max(0, int(x / args.tile)))
        row = min(rows - 1, max(0, rows - 1 - int(y / args.tile)))
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    for x, y, drop, _ in points:
        mark(x, y, drop)

    # A macro is one instance to the solver: fill its outline with that drop
    by_name = {name: drop for _, _, drop, name in points}
    outlines = []
    if args.macros:
        outlines += read_outlines(args.macros, by_name)
    if args.def_file:
        outlines += read_def_outlines(args.def_file, args.lef, by_name)
    for (x0, y0, x1, y1), drop in outlines:
        for column in range(int(x0 / args.tile), int(x1 / args.tile) + 1):
            for row in range(int(y0 / args.tile), int(y1 / args.tile) + 1):
                mark((column + 0.5) * args.tile, (row + 0.5) * args.tile, drop)

    # Colour each tile by its drop against the full scale; tiles without pins stay dark
    full_scale = args.full_scale_pct / 100.0 * args.supply
    size = max(1, int(args.tile * args.scale))
    width = columns * size
    bar = 14 * 3
    height = rows * size + bar
    pixels = bytearray(width * height * 3)

    def paint(left, top, span, depth, rgb):
        for line in range(max(0, top), min(height, top + depth)):
            start = 3 * (line * width + max(0, left))
            stop = 3 * (line * width + min(width, left + span))
            pixels[start:stop] = bytes(rgb) * ((stop - start) // 3)

    for index, drop in enumerate(worst):
        rgb = (16, 16, 16) if drop is None else colour(drop / full_scale)
        paint((index % columns) * size, (index // columns) * size, size, size, rgb)

    # Outline the tiles over the limit in white
    if args.limit_pct is not None:
        limit = args.limit_pct / 100.0 * args.supply
        over = [drop is not None and drop > limit for drop in worst]
        for index, high in enumerate(over):
            if not high:
                continue
            row, column = divmod(index, columns)
            left, top = column * size, row * size
            if row == 0 or not over[index - columns]:
                paint(left, top, size, 1, (255, 255, 255))
            if row == rows - 1 or not over[index + columns]:
                paint(left, top + size - 1, size, 1, (255, 255, 255))
            if column == 0 or not over[index - 1]:
                paint(left, top, 1, size, (255, 255, 255))
            if column == columns - 1 or not over[index + 1]:
                paint(left + size - 1, top, 1, size, (255, 255, 255))

    # Scale along the bottom, 0 to the full scale, with the limit marked
    base = rows * size + 4
    for left in range(width):
        paint(left, base, 1, 12, colour(left / max(1, width - 1)))

    def label(text, centre):
        pitch = 4 * 3
        left = min(max(0, centre - len(text) * pitch // 2), width - len(text) * pitch)
        for glyph in text:
            for bit, on in enumerate(GLYPHS[glyph]):
                if on == "1":
                    paint(left + 3 * (bit % 3), base + 14 + 3 * (bit // 3), 3, 3, (255, 255, 255))
            left += pitch

    label("0%", 0)
    label(f"{args.full_scale_pct:g}%", width)
    if args.limit_pct is not None:
        at = int(width * args.limit_pct / args.full_scale_pct)
        paint(at - 1, base - 2, 3, 16, (255, 255, 255))
        label(f"{args.limit_pct:g}%", at)
    write_png(args.png, width, height, pixels)

    drops = [drop for _, _, drop, _ in points]
    peak = max(drops)
    print(f"ir_map: {len(points)} pins, worst drop {peak * 1e3:.2f} mV ({100.0 * peak / args.supply:.3f}% of "
          f"{args.supply} V), mean {1e3 * sum(drops) / len(drops):.2f} mV; red is {args.full_scale_pct}%")
    print(f"ir_map: wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
