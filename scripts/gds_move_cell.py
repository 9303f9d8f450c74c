#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SITE_UM = 0.054


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with one standard cell of the top moved east")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--cell", default="NAND2x1_ASAP7_75t_L", help="master of the instance to move")
    parser.add_argument("--sites", type=int, default=1)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: {len(tops)} top cells, expected one")
    top = tops[0]

    # The instance nearest the origin, so that the same one moves every time
    chosen = None
    for inst in top.each_inst():
        if inst.cell.name != args.cell or inst.is_regular_array():
            continue
        key = (inst.trans.disp.y, inst.trans.disp.x)
        if chosen is None or key < chosen[0]:
            chosen = (key, inst)
    if chosen is None:
        sys.exit(f"{args.gds}: no single instance of {args.cell} in {top.name}")
    inst = chosen[1]

    before = inst.dcplx_trans.disp
    step = round(args.sites * SITE_UM / layout.dbu)
    inst.transform(db.Trans(db.Vector(step, 0)))
    layout.write(args.output)
    print(f"Moved {args.cell} at ({before.x:.3f}, {before.y:.3f}) um by {args.sites * SITE_UM:.3f} um east into {args.output}")


main()
