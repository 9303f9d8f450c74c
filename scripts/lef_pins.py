#!/usr/bin/env python3
import argparse
import collections
import re
import sys

EDGE_UM = 0.5


def read_macro(path):
    with open(path) as channel:
        lines = [line.split() for line in channel]
    size = None
    pins = {}
    name = None
    layer = None
    in_port = False
    for words in lines:
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and name is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            name = words[1]
            pins[name] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif name is None:
            continue
        elif key == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif key == "USE":
            pins[name]["use"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key == "LAYER" and in_port:
            layer = words[1]
        elif key == "RECT" and in_port:
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif key == "END" and len(words) > 1 and words[1] == name:
            name = None
            in_port = False
        elif key == "END" and in_port:
            in_port = False
    if size is None or not pins:
        sys.exit(f"{path}: no macro size or no pins")
    return size, pins


def side(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 < EDGE_UM:
        return "left", (y0 + y1) / 2
    if x1 > width - EDGE_UM:
        return "right", (y0 + y1) / 2
    if y0 < EDGE_UM:
        return "bottom", (x0 + x1) / 2
    if y1 > height - EDGE_UM:
        return "top", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a LEF macro by bus and edge, and its supply pins")
    parser.add_argument("lef")
    args = parser.parse_args()

    (width, height), pins = read_macro(args.lef)
    print(f"Macro {width:.3f} x {height:.3f} um")

    buses = collections.OrderedDict()
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        if not pin["shapes"]:
            sys.exit(f"{args.lef}: pin {name} has no shape")
        bus = re.sub(r"\[\d+\]$", "", name)
        for shape in pin["shapes"][:1]:
            edge, position = side(shape, width, height)
            entry = buses.setdefault((bus, edge), {"direction": pin["direction"], "bits": 0, "layers": set(), "span": [1e9, -1e9]})
            entry["bits"] += 1
            entry["layers"].add(shape[0])
            entry["span"][0] = min(entry["span"][0], position)
            entry["span"][1] = max(entry["span"][1], position)

    print(f"{'pin':<22}{'direction':<11}{'bits':>6}  {'edge':<8}{'layers':<10}{'from um':>10}{'to um':>10}")
    for (bus, edge), entry in buses.items():
        print(f"{bus:<22}{entry['direction']:<11}{entry['bits']:>6}  {edge:<8}{','.join(sorted(entry['layers'])):<10}"
              f"{entry['span'][0]:>10.2f}{entry['span'][1]:>10.2f}")

    for name, pin in supplies:
        layers = collections.Counter(shape[0] for shape in pin["shapes"])
        widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in pin["shapes"]})
        described = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        print(f"{name} {pin['use'].lower()}: {len(pin['shapes'])} shapes ({described}), widths {widths} um")


main()
