# ===========================================================================
# fill.py  Activ, GatPoly and dense metal fill of the final GDS
# ===========================================================================

import pya

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))

seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
frame = pya.Region(seal.bbox()).sized(-um(45.0))

def outlines(prefixes):
    found = pya.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(prefixes):
            found.insert(inst.bbox())
    return found.merged()

def fill(free, name, shapes, footprint):
    tile = layout.create_cell(name)
    for (number, datatype), box in shapes:
        tile.shapes(layout.layer(number, datatype)).insert(pya.Box(*[um(value) for value in box]))
    top.fill_region(free, tile.cell_index(), pya.Box(*[um(value) for value in footprint]), pya.Point(0, 0))

if step == "activ":
    keepout = pya.Region()
    if keepout_box:
        keepout.insert(pya.Box(*[um(float(value)) for value in keepout_box.split(",")]))
    free = frame - outlines(("sg13g2", "RM_", "bondpad")).sized(um(1.2)) - keepout
    # Activ box and GatPoly box of a tile on the 5 um pitch, from the level
    activ_box = (0, 0, 3.4, 3.4)
    gatpoly_box = (0.2, -0.2, 3.2, 3.6)
    if "activ_tile" in globals() and activ_tile:
        values = [float(value) for value in activ_tile.split(",")]
        activ_box = tuple(values[0:4])
        gatpoly_box = tuple(values[4:8])
    fill(free, "FILL_ACTIV_GATPOLY",
         [((1, 22), activ_box), ((5, 22), gatpoly_box)], (-0.8, -0.8, 4.2, 4.2))
    for number in (1, 5, 8, 10, 30, 50, 67):
        top.shapes(layout.layer(number, 23)).insert(keepout)

# Macro and pad metal is not read here, so their outlines keep the same space.
if step == "dense":
    hard = outlines(("RM_", "sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))
    for number in (10, 30, 50, 67):
        metal = pya.Region()
        for datatype in (0, 22):
            shapes = top.begin_shapes_rec(layout.layer(number, datatype))
            shapes.unselect_cells("RM_*")
            shapes.unselect_cells("sg13g2_IO*")
            metal.insert(shapes)
        blocked = pya.Region(top.begin_shapes_rec(layout.layer(number, 23)))
        blocked += pya.Region(top.begin_shapes_rec(layout.layer(number, 24)))
        free = frame - hard.sized(um(0.42)) - metal.merged().sized(um(0.42)) - blocked
        fill(free, f"FILL_DENSE_{number}", [((number, 22), (0, 0, 1.0, 1.0))], (-0.21, -0.21, 1.21, 1.21))

layout.write(output_file)
