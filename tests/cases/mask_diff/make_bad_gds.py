#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (100, 0)
BOX_SIDE = 0.108  # um, two gate pitches
MOVE_STEP = 0.054  # um


def standard_cell_instances(layout, top):
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        sys.exit("make_bad_gds: no cell boundary layer 100/0 in the file")
    for instance in top.each_inst():
        cell = instance.cell
        if cell.child_cells() == 0 and not cell.shapes(boundary).is_empty():
            yield instance


def add_box(layout, top, index):
    """A box on the layer in the top cell, over one standard cell, where the layer does not already cover it."""
    side = int(round(BOX_SIDE / layout.dbu))
    for instance in standard_cell_instances(layout, top):
        centre = instance.bbox().center()
        box = db.Box(centre.x - side // 2, centre.y - side // 2, centre.x + side // 2, centre.y + side // 2)
        covered = db.Region(top.begin_shapes_rec_touching(index, box))
        if not (db.Region(box) - covered).is_empty():
            top.shapes(index).insert(box)
            return f"added {box.to_dtype(layout.dbu)} um in {top.name} over {instance.cell.name} at {instance.dtrans}"
    sys.exit("make_bad_gds: no standard cell with room for the box")


def move_shape(layout, top, index):
    """One shape of the layer moved in a private copy of one placed standard cell, the other placements left as they are."""
    step = int(round(MOVE_STEP / layout.dbu))
    for instance in standard_cell_instances(layout, top):
        master = instance.cell
        if master.shapes(index).is_empty():
            continue
        copy = layout.cell(layout.add_cell(f"{master.name}_MOVED"))
        copy.copy_shapes(master)
        shape = next(iter(copy.shapes(index).each()))
        before = shape.dbbox()
        shape.transform(db.Trans(step, 0))
        instance.cell_index = copy.cell_index()
        return f"moved {before} um by {MOVE_STEP} um in x in a copy of {master.name} placed at {instance.dtrans}"
    sys.exit("make_bad_gds: no placed standard cell holds the layer")


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS file with one shape added or moved")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="LAYER/DATATYPE, e.g. 88/0")
    parser.add_argument("--edit", choices=("add", "move"), default="add")
    parser.add_argument("--top", help="top cell, by default the only one")
    arguments = parser.parse_args()

    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        sys.exit(f"make_bad_gds: no cell {arguments.top}")
    index = layout.layer(layer, datatype)

    edit = add_box if arguments.edit == "add" else move_shape
    print(f"{arguments.layer}: {edit(layout, top, index)}")

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(arguments.output)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
