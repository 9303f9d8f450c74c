#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

SKIPPED = ("FILLER", "TAPCELL", "DECAP")

# Layer styles from the bottom up
STYLES = [
    ("die", 0x606060, 0xffffff, 1),
    ("partition", 0x2a4f9a, 0xdbe5f6, 0),
    ("routing", 0xc8c8c8, 0xc8c8c8, 1),
    ("cells", 0xf0d98c, 0xf0d98c, 0),
    ("memory", 0xb03a10, 0xd04a1e, 0),
]


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path, lefs, routing):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.instance_property_name = "name"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = routing

    # Read no LEF from beside the DEF, where the level's own abstract lies.
    # The memory LEFs name a FOREIGN cell that the reader would leave empty,
    # so the LEF geometry is forced. Special routing is left out because it
    # holds the power straps and would land on the signal layers.
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    for switch in ("special_routing", "pins", "lef_pins", "obstructions", "blockages", "labels",
                   "via_geometry", "placement_blockages", "regions", "fills"):
        setattr(config, f"produce_{switch}", False)

    # The reader prints a warning on stdout for every layer left out,
    # whatever the logger's verbosity, so stdout is closed while it runs.
    layout = db.Layout()
    saved = os.dup(1)
    with open(os.devnull, "w") as sink:
        os.dup2(sink.fileno(), 1)
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    finally:
        os.dup2(saved, 1)
        os.close(saved)
    top = layout.top_cell()
    outline = layout.find_layer("OUTLINE")
    if top is None or outline is None or top.child_instances() == 0:
        fail(f"{path}: the layout is empty")
    return layout, top, outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("level")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    # LEVEL AND PARTITION VIEWS
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the ASAP7 LEFs cannot be found")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    memory_lefs = sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
    memory_masters = {os.path.basename(path)[:-4] for path in memory_lefs}
    kit_lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*.lef"))) + memory_lefs
    # Absolute paths, since the reader takes a relative LEF path from the
    # DEF's folder and leaves a cell whose LEF it cannot find empty
    partition_lefs = {os.path.basename(os.path.dirname(path)): os.path.abspath(path)
                      for path in glob.glob(os.path.join(args.build, "*", "*.lef"))
                      if os.path.basename(path) == os.path.basename(os.path.dirname(path)) + ".lef"}
    partition_lefs.pop(args.level, None)
    level_def = os.path.join(args.build, args.level, "6_final.def")
    layout, top, outline = read_def(level_def, kit_lefs + list(partition_lefs.values()), True)
    die = top.bbox_per_layer(outline)

    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(args.level)
    layers = {name: picture.layer(number, 0) for number, (name, *_) in enumerate(STYLES, 1)}

    # SIGNAL ROUTING
    for index in layout.layer_indexes():
        if index != outline:
            canvas.shapes(layers["routing"]).insert(top.shapes(index))

    # CELLS, MEMORIES AND PARTITIONS
    cells = db.Region()
    memories = []
    partitions = []
    for inst in top.each_inst():
        name = inst.cell.name
        if inst.bbox().empty() and (name in memory_masters or name in partition_lefs):
            fail(f"{level_def}: {name} has no outline; its LEF was not read")
        if inst.bbox().empty() or name.startswith(SKIPPED):
            continue
        if name in memory_masters:
            memories.append(inst.bbox())
        elif name in partition_lefs:
            partitions.append(inst)
        else:
            cells.insert(inst.bbox())
    # Close the gaps the fillers leave, so the cell area reads as one patch
    rows = round(0.54 / layout.dbu)
    canvas.shapes(layers["cells"]).insert(cells.sized(rows).sized(-rows))

    # A partition's memories are placed in its own final database, whose
    # origin must be the one of its abstract for the instance transform to hold.
    contents = {}
    for inst in partitions:
        name = inst.cell.name
        if name not in contents:
            block_def = os.path.join(args.build, name, "6_final.def")
            _, block_top, block_outline = read_def(block_def, kit_lefs, False)
            block_die = block_top.dbbox_per_layer(block_outline)
            if block_die != inst.cell.dbbox():
                fail(f"{block_def}: the die is {block_die}, the abstract {inst.cell.dbbox()}")
            contents[name] = [child.dbbox() for child in block_top.each_inst()
                              if child.cell.name in memory_masters]
        memories += [(inst.dcplx_trans * box).to_itype(picture.dbu) for box in contents[name]]
        canvas.shapes(layers["partition"]).insert(inst.bbox())

        # Labels sit a quarter up, clear of the lanes' memories along their north edge
        box = inst.dbbox()
        label = db.DText(str(inst.property("name")), box.center().x, box.bottom + box.height() / 4)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        canvas.shapes(layers["partition"]).insert(label.to_itype(picture.dbu))
    canvas.shapes(layers["die" if partitions else "partition"]).insert(die)
    if not memories:
        found = ", ".join(sorted(partition_lefs)) or "none"
        fail(f"{level_def}: no memory macro in the level or its {len(partitions)} partitions "
             f"(partition abstracts in {args.build}: {found})")
    for box in memories:
        canvas.shapes(layers["memory"]).insert(box)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, frame, fill, dither) in enumerate(STYLES, 1):
        props = lay.LayerProperties()
        props.source = f"{number}/0@{index + 1}"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.to_dtype(picture.dbu).enlarged(die.width() * picture.dbu / 100))
    height = round(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)
    print(f"Wrote {args.png}: {args.width} x {height} pixels of {args.level}, "
          f"{len(partitions)} partitions, {len(memories)} memories")


main()
