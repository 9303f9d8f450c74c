#!/usr/bin/env python3
import argparse
import csv
import math
import sys
import time
from array import array

from congestion_map import BACKGROUND, GLYPHS, OUTLINE, PALETTE, TEXT, draw_text, shade, write_png

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
TOP_BLOCKS = ["u_aligner", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]
EMPTY = -1.0


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_nodes(path, ideal, marked):
    xs, ys, drops = array("d"), array("d"), array("d")
    worst = None
    blocks = {}
    try:
        with open(path) as handle:
            header = handle.readline()
            if not header:
                fail(f"{path} is empty")
            if header.rstrip("\n") != HEADER:
                fail(f"{path} does not begin with the header {HEADER}")
            line = header
            number = 1
            for number, line in enumerate(handle, 2):
                fields = line.split(",")
                if len(fields) != 6 or not fields[0] or not fields[2]:
                    fail(f"{path} line {number} is not a node: {line.strip()[:80]}")
                try:
                    x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
                except ValueError:
                    fail(f"{path} line {number} has a non-numeric location or voltage: {line.strip()[:80]}")
                if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(voltage)):
                    fail(f"{path} line {number} has a value that is not finite")

                drop = abs(voltage - ideal)
                xs.append(x)
                ys.append(y)
                drops.append(drop)
                if worst is None or drop > worst[0]:
                    worst = (drop, fields[0], fields[2], x, y)
                if fields[0] in marked and drop > blocks.get(fields[0], (-1.0,))[0]:
                    blocks[fields[0]] = (drop, x, y)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # A copy cut short mostly ends inside a line, which may still parse
    if not line.endswith("\n"):
        fail(f"{path} ends inside line {number}, so the table is incomplete")
    if worst is None:
        fail(f"{path} has no nodes")
    return xs, ys, drops, worst, blocks


def read_outlines(path):
    try:
        with open(path, newline="") as handle:
            outlines = [(row["kind"], *(float(row[name]) for name in ("x0", "y0", "x1", "y1")), row["name"])
                        for row in csv.DictReader(handle)]
    except (OSError, KeyError, TypeError, ValueError):
        fail(f"cannot read the outlines in {path}")
    dies = [outline for outline in outlines if outline[0] == "die"]
    if len(dies) != 1:
        fail(f"{path} has {len(dies)} die outlines, not one")
    return outlines, dies[0][1:5]


def bin_drops(xs, ys, drops, area, size):
    x_min, y_min, x_max, y_max = area
    columns = max(1, math.ceil((x_max - x_min) / size - 1e-9))
    rows = max(1, math.ceil((y_max - y_min) / size - 1e-9))
    grid = [EMPTY] * (columns * rows)
    for x, y, drop in zip(xs, ys, drops):
        column = min(columns - 1, int((x - x_min) / size))
        row = min(rows - 1, int((y - y_min) / size))
        index = row * columns + column
        if drop > grid[index]:
            grid[index] = drop
    return grid, columns, rows


def render(grid, columns, rows, area, size, outlines, blocks, supply, maximum, long_side, path):
    x_min, y_min, x_max, y_max = area
    scale = long_side / max(x_max - x_min, y_max - y_min)
    width = max(1, round((x_max - x_min) * scale))
    height = max(1, round((y_max - y_min) * scale))
    margin = 10
    legend = 50
    background = bytes(BACKGROUND)
    pixels = [[background] * (max(width, 200) + 2 * margin) for _ in range(height + 2 * margin + legend)]

    def ink(drop):
        return background if drop == EMPTY else shade(100 * drop / supply / maximum)

    # Each pixel shows the worst bin it touches
    def spans(count, limit):
        step = 1 / scale / size
        return [range(min(limit - 1, int(p * step)), min(limit - 1, int((p + 1) * step - 1e-9)) + 1)
                for p in range(count)]

    column_spans = spans(width, columns)
    for q, row_span in enumerate(spans(height, rows)):
        row_worst = [max(values) for values in zip(*(grid[r * columns:(r + 1) * columns] for r in row_span))]
        pixels[margin + height - 1 - q][margin:margin + width] = [
            ink(max(row_worst[c] for c in span)) for span in column_spans]

    def to_pixel(x, y):
        return (margin + min(width - 1, max(0, round((x - x_min) * scale))),
                margin + min(height - 1, max(0, round((y_max - y) * scale))))

    # Outlines, north up
    for kind, x0, y0, x1, y1, _ in outlines:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        colour = bytes(OUTLINE.get(kind, TEXT))
        for x in range(left, right + 1):
            pixels[top][x] = colour
            pixels[bottom][x] = colour
        for y in range(top, bottom + 1):
            pixels[y][left] = colour
            pixels[y][right] = colour

    # Block nodes as squares in their own drop's colour
    frame = bytes(TEXT)
    for drop, x, y in blocks.values():
        centre_x, centre_y = to_pixel(x, y)
        for dy in range(-5, 6):
            for dx in range(-5, 6):
                edge = abs(dx) == 5 or abs(dy) == 5
                pixels[centre_y + dy][centre_x + dx] = frame if edge else ink(drop)

    # Legend
    bar_top = height + 2 * margin + 4
    bar_width = min(400, max(width, 200) - 100)
    for p in range(bar_width):
        colour = shade(p / (bar_width - 1))
        for y in range(bar_top, bar_top + 14):
            pixels[y][margin + p] = colour
    for y in range(bar_top, bar_top + 14):
        for x in range(margin + bar_width + 20, margin + bar_width + 50):
            pixels[y][x] = PALETTE[256]
    top_label = f"{maximum:g}%"
    draw_text(pixels, "0%", margin, bar_top + 18, 2)
    draw_text(pixels, top_label, margin + bar_width - 12 * len(top_label), bar_top + 18, 2)
    draw_text(pixels, ">" + top_label, margin + bar_width + 20, bar_top + 18, 2)

    write_png(path, pixels)
    return len(pixels[0]), len(pixels)


def main():
    parser = argparse.ArgumentParser(description="Draw a static IR drop map from a voltage table")
    parser.add_argument("table", help="voltage table of one net from the static IR analysis")
    parser.add_argument("ideal", type=float, help="ideal voltage of the net in V")
    parser.add_argument("supply", type=float, help="supply voltage in V")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--outlines", help="die, core, block and macro outlines")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--max", type=float, default=1.5, help="drop in %% of the supply at the top of the scale")
    parser.add_argument("--size", type=int, default=600, help="pixels on the long side of the die")
    parser.add_argument("--blocks", nargs="*", default=TOP_BLOCKS,
                        help="instances drawn as a square, besides the blocks and macros in the outlines")
    arguments = parser.parse_args()

    if min(arguments.supply, arguments.bin, arguments.max, arguments.size) <= 0:
        fail("supply, bin size, scale maximum and size must be positive")
    if any(glyph not in GLYPHS for glyph in f">{arguments.max:g}%"):
        fail(f"cannot label a scale maximum of {arguments.max:g}%")

    started = time.monotonic()
    outlines, area = read_outlines(arguments.outlines) if arguments.outlines else ([], None)
    outlined = {outline[5] for outline in outlines if outline[0] in ("block", "macro")}
    xs, ys, drops, worst, blocks = read_nodes(arguments.table, arguments.ideal, set(arguments.blocks) | outlined)

    missing = sorted(outlined - set(blocks))
    if missing:
        fail(f"{arguments.table} has no node for {', '.join(missing)}")
    if area is None:
        area = (min(xs), min(ys), max(xs), max(ys))
        if area[2] <= area[0] or area[3] <= area[1]:
            fail(f"the nodes of {arguments.table} lie on a line, so they give no area without outlines")
    else:
        tolerance = arguments.bin / 100
        for x, y in zip(xs, ys):
            if not (area[0] - tolerance <= x <= area[2] + tolerance and area[1] - tolerance <= y <= area[3] + tolerance):
                fail(f"node at ({x}, {y}) um lies outside the die")

    grid, columns, rows = bin_drops(xs, ys, drops, area, arguments.bin)
    percent = 100 / arguments.supply
    over = sum(drop * percent > arguments.max for drop in grid)
    drop, instance, layer, x, y = worst
    print(f"Nodes: {len(drops)} in {columns} x {rows} bins of {arguments.bin:g} um")
    print(f"Worst node: {instance} on {layer} at ({x:.3f}, {y:.3f}) um, "
          f"drop {1000 * drop:.2f} mV ({drop * percent:.3f}%)")
    for name, (block_drop, x, y) in sorted(blocks.items()):
        print(f"Block node: {name} at ({x:.3f}, {y:.3f}) um, "
              f"drop {1000 * block_drop:.2f} mV ({block_drop * percent:.3f}%)")
    print(f"Bins over {arguments.max:g}%: {over}")

    width, height = render(grid, columns, rows, area, arguments.bin, outlines, blocks,
                           arguments.supply, arguments.max, arguments.size, arguments.png)
    print(f"Wrote {arguments.png}, {width} x {height} pixels, in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
