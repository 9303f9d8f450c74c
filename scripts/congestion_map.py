#!/usr/bin/env python3
import argparse
import bisect
import csv
import math
import struct
import sys
import zlib

# COLOURS
SCALE = [
    (0.0, (10, 10, 120)),
    (0.4, (0, 170, 0)),
    (0.7, (240, 220, 0)),
    (1.0, (220, 0, 0)),
]
OVERFLOW = (255, 0, 255)
BACKGROUND = (40, 40, 40)
OUTLINE = {"die": (200, 200, 200), "core": (140, 140, 140), "macro": (255, 255, 255), "block": (0, 255, 255)}
TEXT = (230, 230, 230)

# Digits and signs of the legend, 5 x 7
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
}


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def colour(ratio):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return bytes(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return bytes(SCALE[-1][1])


# Ratios up to 100% in steps of 1/256, and overflow at the end
PALETTE = [colour(step / 255) for step in range(256)] + [bytes(OVERFLOW)]


def shade(ratio):
    return PALETTE[256] if ratio > 1.0 else PALETTE[min(255, round(ratio * 255))]


def read_table(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, [])
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    missing = [name for name in ("x0", "y0", "x1", "y1") if name not in header]
    layers = [name[: -len("_demand")] for name in header if name.endswith("_demand")]
    for layer in layers:
        if f"{layer}_capacity" not in header:
            missing.append(f"{layer}_capacity")
    for name in header:
        if name.endswith("_capacity") and name[: -len("_capacity")] not in layers:
            missing.append(name.replace("_capacity", "_demand"))
    if missing:
        fail(f"{path} lacks column {', '.join(missing)}")
    if not layers:
        fail(f"{path} has no layer columns")
    if not rows:
        fail(f"{path} has no gcells")
    if any(len(row) != len(header) for row in rows):
        fail(f"{path} has rows of the wrong length")

    position = {name: header.index(name) for name in header}
    try:
        columns = list(zip(*rows))
        boxes = list(zip(*(map(float, columns[position[name]]) for name in ("x0", "y0", "x1", "y1"))))
        demand = {layer: list(map(int, columns[position[f"{layer}_demand"]])) for layer in layers}
        capacity = {layer: list(map(float, columns[position[f"{layer}_capacity"]])) for layer in layers}
    except ValueError:
        fail(f"{path} has an empty or non-numeric field")
    return layers, boxes, demand, capacity


def read_outlines(path):
    if not path:
        return []
    try:
        with open(path, newline="") as handle:
            return [(row["kind"], *(float(row[name]) for name in ("x0", "y0", "x1", "y1")))
                    for row in csv.DictReader(handle)]
    except (OSError, KeyError, TypeError, ValueError):
        fail(f"cannot read the outlines in {path}")


def ratio_of(demand, capacity):
    if capacity > 0:
        return demand / capacity
    return math.inf if demand else 0.0


def summarize(layers, boxes, demand, capacity, ratios):
    print(f"{'Layer':<6}{'Demand':>10}{'Capacity':>11}{'Usage':>8}{'>90%':>8}{'>100%':>8}{'Worst':>8}")
    worst = (-1.0, None, 0)
    for layer in layers:
        total_demand = sum(demand[layer])
        total_capacity = sum(capacity[layer])
        usage = 100 * total_demand / total_capacity if total_capacity else 0.0
        highest = max(ratios[layer])
        shown = "inf" if math.isinf(highest) else f"{100 * highest:.0f}%"
        print(f"{layer:<6}{total_demand:>10}{total_capacity:>11.0f}{usage:>7.1f}%"
              f"{sum(r > 0.9 for r in ratios[layer]):>8}{sum(r > 1.0 for r in ratios[layer]):>8}{shown:>8}")
        if highest > worst[0]:
            worst = (highest, layer, ratios[layer].index(highest))
    total_demand = sum(sum(demand[layer]) for layer in layers)
    total_capacity = sum(sum(capacity[layer]) for layer in layers)
    usage = 100 * total_demand / total_capacity if total_capacity else 0.0
    print(f"{'Total':<6}{total_demand:>10}{total_capacity:>11.0f}{usage:>7.1f}%")
    ratio, layer, index = worst
    x0, y0, x1, y1 = boxes[index]
    share = "no capacity" if math.isinf(ratio) else f"{100 * ratio:.0f}%"
    print(f"Worst gcell: {layer} at ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}) um, "
          f"demand {demand[layer][index]} over capacity {capacity[layer][index]:.1f} ({share})")


def covering(starts, ends, low, high):
    first = max(0, bisect.bisect_right(starts, low) - 1)
    last = max(first, bisect.bisect_left(ends, high))
    return range(first, min(last, len(starts) - 1) + 1)


def draw_text(pixels, text, left, top, size):
    ink = bytes(TEXT)
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[top + row * size + dy][left + column * size + dx] = ink
        left += 6 * size


def write_png(path, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + b"".join(row) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def render(boxes, worst, outlines, path):
    starts_x = sorted({box[0] for box in boxes})
    starts_y = sorted({box[1] for box in boxes})
    ends_x = sorted({box[2] for box in boxes})
    ends_y = sorted({box[3] for box in boxes})
    if len(ends_x) != len(starts_x) or len(ends_y) != len(starts_y) or len(boxes) != len(starts_x) * len(starts_y):
        fail("the gcells do not form a grid")
    grid = [[0.0] * len(starts_x) for _ in starts_y]
    column_of = {x: index for index, x in enumerate(starts_x)}
    row_of = {y: index for index, y in enumerate(starts_y)}
    for box, ratio in zip(boxes, worst):
        grid[row_of[box[1]]][column_of[box[0]]] = ratio

    # Whole pixels per gcell when that gives 800 to 1200 pixels, else 1000
    # pixels that each show the worst gcell they touch
    per_gcell = math.ceil(800 / len(starts_x))
    width = len(starts_x) * per_gcell if len(starts_x) * per_gcell <= 1200 else 1000
    x_min, y_min, x_max, y_max = starts_x[0], starts_y[0], ends_x[-1], ends_y[-1]
    step = (x_max - x_min) / width
    height = max(1, round((y_max - y_min) / step))
    margin = 10
    legend = 50
    background = bytes(BACKGROUND)
    pixels = [[background] * (width + 2 * margin) for _ in range(height + 2 * margin + legend)]

    tolerance = step / 100
    columns = [covering(starts_x, ends_x, x_min + p * step + tolerance, x_min + (p + 1) * step - tolerance)
               for p in range(width)]
    for q in range(height):
        top = y_max - q * step
        rows = covering(starts_y, ends_y, top - step + tolerance, top - tolerance)
        row_worst = [max(values) for values in zip(*(grid[r] for r in rows))]
        pixels[margin + q][margin:margin + width] = [shade(max(row_worst[c] for c in span)) for span in columns]

    # Outlines, north up
    def to_pixel(x, y):
        return (margin + min(width - 1, round((x - x_min) / step)),
                margin + min(height - 1, round((y_max - y) / step)))

    for kind, x0, y0, x1, y1 in outlines:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        ink = bytes(OUTLINE.get(kind, TEXT))
        for x in range(left, right + 1):
            pixels[top][x] = ink
            pixels[bottom][x] = ink
        for y in range(top, bottom + 1):
            pixels[y][left] = ink
            pixels[y][right] = ink

    # Legend
    bar_top = height + 2 * margin + 4
    bar_width = min(400, width - 80)
    for p in range(bar_width):
        ink = shade(p / (bar_width - 1))
        for y in range(bar_top, bar_top + 14):
            pixels[y][margin + p] = ink
    for y in range(bar_top, bar_top + 14):
        for x in range(margin + bar_width + 20, margin + bar_width + 50):
            pixels[y][x] = PALETTE[256]
    for percent in (0, 25, 50, 75, 100):
        text = f"{percent}%"
        centre = margin + round(percent / 100 * (bar_width - 1))
        left = min(max(margin, centre - len(text) * 6), margin + bar_width - len(text) * 12)
        draw_text(pixels, text, left, bar_top + 18, 2)
    draw_text(pixels, ">100%", margin + bar_width + 20, bar_top + 18, 2)

    write_png(path, pixels)
    print(f"Wrote {path}, {len(pixels[0])} x {len(pixels)} pixels for {len(starts_x)} x {len(starts_y)} gcells")


def main():
    parser = argparse.ArgumentParser(description="Draw a global-routing congestion map")
    parser.add_argument("table", help="gcell table written by congestion_map.tcl")
    parser.add_argument("--outlines", help="die, core and macro outlines")
    parser.add_argument("--png", help="picture to write, the table's name with .png by default")
    arguments = parser.parse_args()

    layers, boxes, demand, capacity = read_table(arguments.table)
    outlines = read_outlines(arguments.outlines)
    ratios = {layer: list(map(ratio_of, demand[layer], capacity[layer])) for layer in layers}
    worst = [max(values) for values in zip(*ratios.values())]
    summarize(layers, boxes, demand, capacity, ratios)
    render(boxes, worst, outlines, arguments.png or arguments.table.rsplit(".", 1)[0] + ".png")


if __name__ == "__main__":
    main()
