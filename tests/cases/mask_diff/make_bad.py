#!/usr/bin/env python3
# ===========================================================================
# make_bad.py  Faulty layout copies for the mask comparison
# ===========================================================================

import argparse
import os
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
METAL5 = 67


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def moved_fill(source, target, distance):
    layout = load(source)
    shift = round(distance / layout.dbu)
    top = layout.top_cell()
    index = layout.find_layer(*ACTIV_FILL)
    fill_cells = {cell.cell_index() for cell in layout.each_cell() if not cell.shapes(index).is_empty()}
    instance = next(inst for inst in top.each_inst() if inst.cell_index in fill_cells)

    # Free one tile from its array and move only its Activ box, so that the
    # GatPoly fill of the same tile stays where it was.
    instance.explode()
    before = {shape.box for shape in top.shapes(index).each() if shape.is_box()}
    instance.flatten()
    tile = next(shape for shape in top.shapes(index).each() if shape.is_box() and shape.box not in before)
    box = tile.box
    tile.transform(db.Trans(shift, 0))
    layout.write(target)
    return f"Activ fill tile {box.to_dtype(layout.dbu)} moved by {distance:g} um in x"


def dropped_pair(source, target, pair):
    layout = load(source)
    index = layout.find_layer(*pair)
    if index is None:
        raise SystemExit(f"make_bad: {pair[0]}/{pair[1]} is not in {source}")
    layout.delete_layer(index)
    layout.write(target)
    return f"layer {pair[0]}/{pair[1]} removed"


def added_metal5(source, target):
    layout = load(source)
    top = layout.top_cell()
    metal5 = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == METAL5:
            metal5.insert(top.begin_shapes_rec(index))

    # Lowest free spot inside the seal ring for a 1 x 4 um box with 0.5 um
    # clearance, which the dense Metal5 fill leaves only in a few places.
    half_width, half_height = round(0.5 / layout.dbu), round(2.0 / layout.dbu)
    core = top.bbox().enlarged(-round(100 / layout.dbu), -round(100 / layout.dbu))
    free = (db.Region(core) - metal5.sized(round(0.5 / layout.dbu))).sized(-half_width, -half_height, 2)
    if free.is_empty():
        raise SystemExit("make_bad: no free place for a Metal5 rectangle")
    center = min(free.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)).bbox().center()
    box = db.Box(center.x - half_width, center.y - half_height, center.x + half_width, center.y + half_height)
    top.shapes(layout.layer(METAL5, 0)).insert(box)
    layout.write(target)
    return f"Metal5 rectangle {box.to_dtype(layout.dbu)} added"


def truncated(source, target, size):
    with open(source, "rb") as handle:
        data = handle.read(size)
    with open(target, "wb") as handle:
        handle.write(data)
    return f"first {size} bytes"


def small_layouts(folder):
    layout = db.Layout()
    layout.create_cell("EMPTY")
    layout.write(os.path.join(folder, "empty_top.gds"))

    layout = db.Layout()
    for name in ("FIRST", "SECOND"):
        cell = layout.create_cell(name)
        cell.shapes(layout.layer(67, 0)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(os.path.join(folder, "two_tops.gds"))

    with open(os.path.join(folder, "not_gds.gds"), "w") as handle:
        handle.write("not a stream file\n")


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a layout for mask_diff.py.")
    parser.add_argument("folder", help="output folder (under build/)")
    parser.add_argument("--gds", default="build/zuera_eco/6_final.gds")
    parser.add_argument("--drop", default="134/22", help="layer/datatype to remove")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"make_bad: {args.gds}: no such file", file=sys.stderr)
        return 1
    os.makedirs(args.folder, exist_ok=True)
    drop = tuple(int(value) for value in args.drop.split("/"))
    folder = args.folder

    print(f"activ_fill_moved.gds  {moved_fill(args.gds, os.path.join(folder, 'activ_fill_moved.gds'), 1.0)}")
    print(f"layer_removed.gds     {dropped_pair(args.gds, os.path.join(folder, 'layer_removed.gds'), drop)}")
    print(f"metal5_added.gds      {added_metal5(args.gds, os.path.join(folder, 'metal5_added.gds'))}")
    print(f"truncated.gds         {truncated(args.gds, os.path.join(folder, 'truncated.gds'), 1 << 20)}")
    small_layouts(folder)
    print("empty_top.gds two_tops.gds not_gds.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
