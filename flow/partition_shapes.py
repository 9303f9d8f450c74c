"""Writes the routed wires of one layer of a partition's final database,
one rectangle a line in database units of the partition's own frame
(x0 y0 x1 y1), wires and via pads alike. The top obstructs exactly these
shapes on the partition's top routing layer, instead of the whole layer
over the partition (flow/floorplan.tcl).

Run with openroad -python: partition_shapes.py DATABASE LAYER OUTPUT"""
import sys

import odb


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: partition_shapes.py DATABASE LAYER OUTPUT")
    database, layer_name, output = sys.argv[1:]
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None:
        sys.exit(f"cannot read {database}")
    block = db.getChip().getBlock()
    if db.getTech().findLayer(layer_name) is None:
        sys.exit(f"no layer {layer_name} in {database}")
    rects = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    if shape.getTechLayer().getName() == layer_name:
                        rects.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    continue
                # A via's pads: its boxes moved from the via's own frame
                via = shape.getTechVia() or shape.getVia()
                frame = via.getBBox()
                dx = shape.xMin() - frame.xMin()
                dy = shape.yMin() - frame.yMin()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() == layer_name:
                        rects.append((box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    with open(output, "w") as channel:
        channel.write(f"# {layer_name} wires of {block.getName()}, written by flow/partition_shapes.py\n")
        for rect in sorted(set(rects)):
            channel.write("%d %d %d %d\n" % rect)
    print(f"{block.getName()}: {len(set(rects))} {layer_name} shapes written to {output}")


main()
