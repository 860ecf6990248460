#!/usr/bin/env python3
"""Small picture of a static IR analysis: the drop on one supply net over the die.

Reads a solver's voltage file (one row a node or pin, with x and y in um and the
voltage in V: OpenROAD's NET.voltage.csv, or sign-off's ir/NET.voltage.csv) and
writes a PNG in which each pixel is the largest drop of the nodes that fall in it,
from white (no drop) through yellow and red to black (the worst drop of the
picture), on a grey die. The figures beside it (worst drop, where) are printed.

The drop is the supply less the voltage on a supply net, and the voltage itself
on a ground net (--ground). A file without rows, or without x, y and voltage
columns, fails: there is then nothing to draw.
"""

import argparse
import csv
import math
import pathlib
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def column(header, *words, exclude=()):
    """The first column whose lower-case name contains every word."""
    for name in header:
        low = name.lower().strip()
        if all(word in low for word in words) and not any(word in low for word in exclude):
            return name
    return None


def read_nodes(path):
    if not path.is_file():
        fail(f"missing {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        header = reader.fieldnames or []
        x_name = column(header, "x", "loc") or next((name for name in header if name.strip().lower() in ("x", "x_um")), None)
        y_name = column(header, "y", "loc") or next((name for name in header if name.strip().lower() in ("y", "y_um")), None)
        v_name = column(header, "volt")
        if not (x_name and y_name and v_name):
            fail(f"{path}: no x, y and voltage columns in {header}")
        nodes = []
        for number, row in enumerate(reader, start=2):
            try:
                nodes.append((float(row[x_name]), float(row[y_name]), float(row[v_name])))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unreadable row {row}")
    if not nodes:
        fail(f"{path}: no rows")
    return nodes


def colour(fraction):
    """White to yellow to red to black as the drop rises from 0 to the worst."""
    stops = [(0.0, (255, 255, 255)), (0.34, (255, 230, 40)), (0.67, (220, 30, 20)), (1.0, (40, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for rgb in pixels[y] for value in rgb) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", type=pathlib.Path)
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--supply", type=float, required=True, help="the net's nominal voltage, V")
    parser.add_argument("--ground", action="store_true", help="a ground net: the drop is the voltage")
    parser.add_argument("--die", type=float, nargs=2, metavar=("W", "H"), help="die size in um (default: the nodes')")
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    parser.add_argument("--label", default="", help="what the picture shows, for the printed line")
    args = parser.parse_args()

    nodes = read_nodes(args.voltages)
    drops = [(x, y, v if args.ground else args.supply - v) for x, y, v in nodes]
    width_um, height_um = args.die or (max(x for x, _, _ in drops), max(y for _, y, _ in drops))
    if width_um <= 0 or height_um <= 0:
        fail(f"die of {width_um} x {height_um} um")
    width = args.width
    height = max(8, round(width * height_um / width_um))
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column_index = min(width - 1, max(0, int(x / width_um * width)))
        row_index = min(height - 1, max(0, int((1 - y / height_um) * height)))
        if grid[row_index][column_index] is None or drop > grid[row_index][column_index]:
            grid[row_index][column_index] = drop
    # Spread each node over the empty pixels up to two away, so that a grid
    # of nodes coarser than the pixels reads as a surface
    spread = [row[:] for row in grid]
    for row_index in range(height):
        for column_index in range(width):
            if grid[row_index][column_index] is not None:
                continue
            near = [grid[r][c] for r in range(max(0, row_index - 2), min(height, row_index + 3))
                    for c in range(max(0, column_index - 2), min(width, column_index + 3)) if grid[r][c] is not None]
            if near:
                spread[row_index][column_index] = max(near)
    grid = spread
    worst_x, worst_y, worst = max(drops, key=lambda node: node[2])
    if worst <= 0 or not math.isfinite(worst):
        fail(f"{args.voltages}: no drop to draw (worst {worst} V)")
    pixels = [[(150, 150, 150) if value is None else colour(value / worst) for value in row] for row in grid]
    args.png.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.png, width, height, pixels)
    print(f"ir_map: {args.label or args.voltages}: worst drop {worst * 1e3:.2f} mV "
          f"({100 * worst / args.supply:.3f}% of {args.supply} V) at ({worst_x:.1f}, {worst_y:.1f}) um, "
          f"{len(drops)} nodes, {args.png} {width} x {height} px")


if __name__ == "__main__":
    main()
