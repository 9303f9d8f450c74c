#!/usr/bin/env python3
import argparse
import collections
import sys
import time

import klayout.db as db

# ASAP7 layers through V0 and M1, numbered as in the kit's KLayout layer
# properties. The standard cells draw every one of them, so each must be
# found in at least one of the two files. The pin datatypes hold labels only.
BASE_LAYERS = [
    ("well", 1, 0),
    ("well pin", 1, 251),
    ("fin", 2, 0),
    ("P_SUB pin", 3, 251),
    ("Gate", 7, 0),
    ("GCut", 10, 0),
    ("Active", 11, 0),
    ("Nselect", 12, 0),
    ("Pselect", 13, 0),
    ("LIG", 16, 0),
    ("LISD", 17, 0),
    ("V0", 18, 0),
    ("M1", 19, 0),
    ("M1 pin", 19, 251),
    ("SDT", 88, 0),
    ("SLVT", 97, 0),
    ("LVT", 98, 0),
    ("BOUNDARY", 100, 0),
]

# Layers of the same map that the cells leave empty, compared only where a
# file has them
OPTIONAL_LAYERS = [
    ("Dummy", 8, 0),
    ("Gate label", 7, 2),
    ("LIG pin", 16, 251),
    ("LIG label", 16, 2),
    ("LIG blockage", 16, 4),
    ("LISD pin", 17, 251),
    ("LISD label", 17, 2),
    ("LISD blockage", 17, 4),
    ("V0 pin", 18, 251),
    ("V0 blockage", 18, 4),
    ("M1 label", 19, 2),
    ("M1 blockage", 19, 4),
    ("SRAMDRC", 99, 0),
    ("SRAMVT", 110, 0),
]

POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
TILE_UM = 25.0


class Side:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{path}: {len(tops)} top cells, expected one")
        self.top = tops[0]
        self.multiplicity = self.placements()

    # Flat placements of every cell under the top
    def placements(self):
        count = collections.Counter({self.top.cell_index(): 1})
        for index in self.layout.each_cell_top_down():
            if not count[index]:
                continue
            for inst in self.layout.cell(index).each_inst():
                count[inst.cell_index] += count[index] * inst.size()
        return count

    def layer(self, number, datatype):
        return self.layout.find_layer(number, datatype)

    def flat_count(self, layer, flags):
        total = 0
        for index, times in self.multiplicity.items():
            shapes = self.layout.cell(index).shapes(layer)
            if shapes.is_empty():
                continue
            total += times * sum(1 for _ in shapes.each(flags))
        return total

    def texts(self, layer):
        found = collections.Counter()
        shapes = self.top.begin_shapes_rec(layer)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
        return found


def xor_count(a, b, layer_a, layer_b, threads):
    result = db.Region()
    tiles = db.TilingProcessor()
    tiles.dbu = a.layout.dbu
    for name, side, layer in (("a", a, layer_a), ("b", b, layer_b)):
        if layer is None:
            tiles.input(name, db.Region())
        else:
            tiles.input(name, side.layout, side.top.cell_index(), layer)
    tiles.output("x", result)
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.threads = threads
    tiles.queue("_output(x, a ^ b)")
    tiles.execute("GDS XOR")
    # Pieces of one difference cut at a tile border join again here
    return result.merged().count()


def compare(a, b, name, number, datatype, threads):
    layer_a = a.layer(number, datatype)
    layer_b = b.layer(number, datatype)
    shapes = [side.flat_count(layer, POLYGONS) if layer is not None else 0
              for side, layer in ((a, layer_a), (b, layer_b))]
    texts = [side.texts(layer) if layer is not None else collections.Counter()
             for side, layer in ((a, layer_a), (b, layer_b))]
    rows = []
    if any(shapes):
        rows.append((name, f"{number}/{datatype}", "shapes", shapes[0], shapes[1],
                     xor_count(a, b, layer_a, layer_b, threads)))
    if any(texts):
        differing = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        rows.append((name, f"{number}/{datatype}", "labels", sum(texts[0].values()),
                     sum(texts[1].values()), differing))
    return rows


def main():
    parser = argparse.ArgumentParser(description="XOR of the layers through V0 and M1 of two GDS files of one level")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    start = time.time()

    a = Side(args.gds_a)
    b = Side(args.gds_b)
    if a.top.name != b.top.name:
        sys.exit(f"top cells differ: {a.top.name} against {b.top.name}")
    if abs(a.layout.dbu - b.layout.dbu) > 1e-9:
        sys.exit(f"database units differ: {a.layout.dbu} against {b.layout.dbu}")
    print(f"Top cell {a.top.name}")
    print(f"A {args.gds_a}")
    print(f"B {args.gds_b}")

    # Unlisted datatypes of the same layer numbers are compared too
    listed = {(number, datatype) for _, number, datatype in BASE_LAYERS + OPTIONAL_LAYERS}
    numbers = {number for number, _ in listed}
    unlisted = set()
    for side in (a, b):
        for index in side.layout.layer_indexes():
            info = side.layout.get_info(index)
            if info.layer in numbers and (info.layer, info.datatype) not in listed:
                unlisted.add((info.layer, info.datatype))
    layers = [(name, number, datatype, True) for name, number, datatype in BASE_LAYERS]
    layers += [(name, number, datatype, False) for name, number, datatype in OPTIONAL_LAYERS]
    layers += [(f"{number}/{datatype}", number, datatype, False) for number, datatype in sorted(unlisted)]

    rows = []
    absent = []
    for name, number, datatype, required in layers:
        found = compare(a, b, name, number, datatype, args.threads)
        if not found and required:
            absent.append(name)
            found = [(name, f"{number}/{datatype}", "-", 0, 0, "ABSENT")]
        rows += found

    print(f"{'layer':<14}{'gds':>8}{'kind':>8}{'A':>12}{'B':>12}{'differing':>11}")
    for row in rows:
        print(f"{row[0]:<14}{row[1]:>8}{row[2]:>8}{row[3]:>12}{row[4]:>12}{row[5]:>11}")
    print(f"Time {time.time() - start:.1f} s")

    differing = sum(row[5] for row in rows if row[5] != "ABSENT")
    if absent:
        print(f"GDS XOR FAIL: {', '.join(absent)} absent from both files")
        return 1
    if differing:
        changed = sum(1 for row in rows if row[5] not in ("ABSENT", 0))
        print(f"GDS XOR FAIL: {differing} differing shapes and labels on {changed} layers")
        return 1
    print("GDS XOR PASS: no difference through V0 and M1")
    return 0


sys.exit(main())
