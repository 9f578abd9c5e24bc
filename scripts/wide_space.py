#!/usr/bin/env python3
# ===========================================================================
# wide_space.py  Space beside wide TopMetal2 lines in a GDS
# ===========================================================================

import argparse
import sys

import klayout.db as db


def parse_layer(text):
    try:
        layer, datatype = (int(part) for part in text.split("/"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not LAYER/DATATYPE")
    return layer, datatype


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="zuera")
parser.add_argument("--layer", type=parse_layer, default=(134, 0))
parser.add_argument("--name", default="TM2.bR")
parser.add_argument("--width", type=float, default=5.0)
parser.add_argument("--space", type=float, default=5.0)
parser.add_argument("--run", type=float, default=50.0)
parser.add_argument("--show", type=int, default=20)
args = parser.parse_args()


def fail(message):
    print(f"wide_space: {message}")
    print(f"WIDE SPACE ERROR: {args.name} not checked")
    sys.exit(2)


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds}: not readable ({error})")
if not layout.has_cell(args.top):
    fail(f"{args.gds}: no cell {args.top}")
top = layout.cell(args.top)
layer = layout.find_layer(*args.layer)
if layer is None:
    fail(f"{args.gds}: no layer {args.layer[0]}/{args.layer[1]}")

dbu = layout.dbu
half_width = round(args.width / 2 / dbu)
space = round(args.space / dbu)
run = round(args.run / dbu)

metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
polygons = list(metal.each())
if not polygons:
    fail(f"{args.gds}: no shapes on layer {args.layer[0]}/{args.layer[1]} under {args.top}")

# ---------------------------------------------------------------------------
# Wide parts against every other polygon
# ---------------------------------------------------------------------------

# The wide part of a line is what survives shrinking and growing by half
# the width, as in the kit's deck. It is held against the other polygons
# and against itself, which takes a notch between two wide arms of one
# polygon. A narrow arm beside a wide arm of the same polygon is not
# checked, because the wide part shares its edges with the polygon.
def projection(first, second):
    # length of the second edge's shadow on the first
    length = first.length()
    unit_x, unit_y = first.dx() / length, first.dy() / length
    def along(point):
        return (point.x - first.p1.x) * unit_x + (point.y - first.p1.y) * unit_y
    low, high = sorted((along(second.p1), along(second.p2)))
    return max(0.0, min(high, length) - max(low, 0.0))


boxes = [polygon.bbox() for polygon in polygons]
markers = {}
wide_count = 0
for index, polygon in enumerate(polygons):
    wide = db.Region(polygon).sized(-half_width).sized(half_width)
    if wide.is_empty():
        continue
    wide_count += 1
    reach = boxes[index].enlarged(space, space)
    others = db.Region()
    for other_index, box in enumerate(boxes):
        if other_index != index and box.overlaps(reach):
            others.insert(polygons[other_index])
    pairs = wide.space_check(space, min_projection=run + 1)
    if not others.is_empty():
        pairs += wide.separation_check(others, space, min_projection=run + 1)
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        markers[key] = (box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                        projection(pair.first, pair.second) * dbu)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

print(f"wide_space: {len(polygons)} polygons on {args.layer[0]}/{args.layer[1]} under {args.top},"
      f" {wide_count} wider than {args.width:g} um")
rule = f"space beside a line wider than {args.width:g} um over a run of more than {args.run:g} um"
if markers:
    ordered = sorted(markers.values())
    for x, y, gap, along in ordered[:args.show]:
        print(f"  {args.name} at ({x:.2f}, {y:.2f}): {gap:.2f} um over {along:.2f} um")
    if len(ordered) > args.show:
        print(f"  ... and {len(ordered) - args.show} more")
    print(f"WIDE SPACE FAIL: {len(ordered)} markers of {args.name} ({rule} at least {args.space:g} um)")
    sys.exit(1)
print(f"WIDE SPACE PASS: 0 markers of {args.name} ({rule} at least {args.space:g} um)")
