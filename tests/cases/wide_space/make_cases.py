#!/usr/bin/env python3
# ===========================================================================
# make_cases.py  Small GDS cases for the wide-line space check
# ===========================================================================

import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
METAL5 = (67, 0)

# name: boxes (x0, y0, x1, y1) in um on TopMetal2
CASES = {
    "apart_5um":     [(0, 0, 200, 12), (0, 17, 200, 29)],
    "apart_3um":     [(0, 0, 200, 12), (0, 15, 200, 27)],
    "narrow_3um":    [(0, 0, 200, 4), (0, 7, 200, 11)],
    "run_40um":      [(0, 0, 40, 12), (0, 15, 40, 27)],
    "run_50_5um":    [(0, 0, 50.5, 12), (0, 15, 50.5, 27)],
    "wide_narrow":   [(0, 0, 100, 12), (0, 16, 100, 19)],
    "offset_run":    [(0, 0, 100, 12), (60, 15, 160, 27)],
    "offset_60um":   [(0, 0, 100, 12), (40, 15, 160, 27)],
    "vertical_3um":  [(0, 0, 12, 300), (15, 0, 27, 300)],
    "notch_3um":     [(0, 0, 200, 12), (0, 15, 200, 27), (0, 0, 12, 27)],
}


def write(name, boxes, path, layer=TOP_METAL2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("zuera")
    index = layout.layer(*layer)
    for x0, y0, x1, y1 in boxes:
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    layout.write(path)


folder = sys.argv[1]
for name, boxes in CASES.items():
    write(name, boxes, f"{folder}/{name}.gds")
write("other_layer", CASES["apart_3um"], f"{folder}/other_layer.gds", METAL5)
