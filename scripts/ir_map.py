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
    """Read a voltage file and return (x, y, drop in volts) for each pin."""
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
                except ValueError:
                    fail(f"{path}: unreadable line {rows.line_num}")
                drop = volts if ground else supply - volts
                points.append((x, y, drop))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not points:
        fail(f"{path} holds no pins")
    return points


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
                        help="drop shown in red, in percent of the supply (the limit)")
    args = parser.parse_args()

    # Bin the pins into tiles, keeping the worst drop of each
    points = read_points(args.voltage_csv, args.supply, args.ground)
    columns = max(1, int(args.die[0] / args.tile + 0.999))
    rows = max(1, int(args.die[1] / args.tile + 0.999))
    worst = [None] * (columns * rows)
    for x, y, drop in points:
        column = min(columns - 1, max(0, int(x / args.tile)))
        row = min(rows - 1, max(0, rows - 1 - int(y / args.tile)))
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    # Colour each tile by its drop against the full scale; tiles without pins stay dark
    full_scale = args.full_scale_pct / 100.0 * args.supply
    size = max(1, int(args.tile * args.scale))
    width = columns * size
    height = rows * size
    pixels = bytearray(width * height * 3)
    for index, drop in enumerate(worst):
        rgb = bytes((16, 16, 16) if drop is None else colour(drop / full_scale))
        top = (index // columns) * size
        left = (index % columns) * size
        for line in range(top, top + size):
            start = 3 * (line * width + left)
            pixels[start:start + 3 * size] = rgb * size
    write_png(args.png, width, height, pixels)

    drops = [drop for _, _, drop in points]
    peak = max(drops)
    print(f"ir_map: {len(points)} pins, worst drop {peak * 1e3:.2f} mV ({100.0 * peak / args.supply:.3f}% of "
          f"{args.supply} V), mean {1e3 * sum(drops) / len(drops):.2f} mV; red is {args.full_scale_pct}%")
    print(f"ir_map: wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
