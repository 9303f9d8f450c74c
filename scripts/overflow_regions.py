#!/usr/bin/env python3
"""Overflow gcells of the top's global-route congestion report, by region,
and the nets that cross one block. The block and channel outlines follow
flow/tre_top.tcl: 11.88 um channels, lanes of 168.48 x 176.58 um and the
aligner of 190.26 x 48.6 um."""
import argparse
import collections
import re
import sys

CHANNEL = 11.88
LANE = (168.48, 176.58)
ALIGNER = (190.26, 48.6)


def outlines():
    c = CHANNEL
    blocks = {"aligner": (c, c, c + ALIGNER[0], c + ALIGNER[1])}
    row_y = (2 * c + ALIGNER[1], 3 * c + ALIGNER[1] + LANE[1])
    column_x = (c, 2 * c + LANE[0])
    for index in range(4):
        x, y = column_x[index % 2], row_y[index // 2]
        blocks[f"lane{index}"] = (x, y, x + LANE[0], y + LANE[1])
    return blocks


def region(blocks, x, y):
    c = CHANNEL
    for name, (x0, y0, x1, y1) in blocks.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {name}"
    lane0 = blocks["lane0"]
    lane3 = blocks["lane3"]
    if lane0[2] < x < lane0[2] + c and y > lane0[1]:
        return "spine"
    if y < c:
        return "south edge"
    if x < c:
        return "west channel"
    if x > lane3[2]:
        return "east channel"
    if blocks["aligner"][3] < y < lane0[1]:
        return "channel above the aligner"
    if lane0[3] < y < blocks["lane2"][1]:
        return "channel between lane rows"
    if y > lane3[3]:
        return "north channel"
    return "south-east region"


PATTERN = re.compile(r"srcs: ([^\n]*)\n\s*comment: [^\n]*overflow:(\d+)\s*\n"
                     r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--nets-over", help="block whose crossing nets are listed")
    args = parser.parse_args()
    blocks = outlines()
    text = open(args.report).read()
    gcells = collections.Counter()
    overflow = collections.Counter()
    nets = collections.Counter()
    found = 0
    for match in PATTERN.finditer(text):
        found += 1
        x = (float(match.group(3)) + float(match.group(5))) / 2
        y = (float(match.group(4)) + float(match.group(6))) / 2
        name = region(blocks, x, y)
        gcells[name] += 1
        overflow[name] += int(match.group(2))
        if args.nets_over and name == f"over {args.nets_over}":
            for net in match.group(1).split():
                nets[net.removeprefix("net:")] += 1
    markers = text.count("violation type:")
    if found == 0 or found != markers:
        sys.exit(f"overflow_regions: read {found} of {markers} markers in {args.report}")
    for name, count in gcells.most_common():
        print(f"{name:30s} gcells {count:7d} overflow {overflow[name]:7d}")
    if args.nets_over:
        print(f"nets over {args.nets_over}: {len(nets)}")
        for net, count in nets.most_common():
            print(f"  {count:5d} {net}")


if __name__ == "__main__":
    main()
