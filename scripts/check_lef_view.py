#!/usr/bin/env python3
# ===========================================================================
# check_lef_view.py  Abstract LEF against the final layout's DEF
# ===========================================================================

import argparse
import collections
import re
import sys


class ViewError(Exception):
    pass


# DEF orientation: point of a w x h master in the placed frame
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def place(rect, orient, width, height, origin):
    x1, y1 = ORIENT[orient](rect[0], rect[1], width, height)
    x2, y2 = ORIENT[orient](rect[2], rect[3], width, height)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path, units):
    """Layers, vias and macros of a LEF file, in database units."""
    layers, vias, macros = {}, {}, {}
    layer = via = macro = pin = section = skip = None
    shape_layer = None

    def scaled(values):
        return tuple(round(float(value) * units) for value in values)

    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "END":
            name = words[1] if len(words) > 1 else None
            if skip:
                skip = None if name == skip else skip
            elif section and name is None:
                section = None
            elif pin and name == pin:
                pin = None
            elif macro and name == macro["name"]:
                macro = None
            elif via and name == via["name"]:
                via = None
            elif layer and name == layer:
                layer = None
            continue
        if skip:
            continue
        if macro:
            if section:
                if keyword == "LAYER":
                    shape_layer = words[1]
                elif keyword == "RECT":
                    shape = (shape_layer, scaled([word for word in words[1:] if word != "MASK"][-4:]))
                    if section == "OBS":
                        macro["obs"].append(shape)
                    else:
                        macro["pins"][pin]["shapes"].append(shape)
                elif keyword in ("POLYGON", "VIA"):
                    raise ViewError(f"{path}: {keyword} in {macro['name']} is not read")
            elif keyword in ("PORT", "OBS"):
                section, shape_layer = keyword, None
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and keyword == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and keyword == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif not pin and keyword == "SIZE":
                macro["size"] = scaled((words[1], words[3]))
            elif not pin and keyword == "ORIGIN":
                macro["origin"] = scaled(words[1:3])
            elif not pin and keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
        elif via:
            if keyword == "LAYER":
                shape_layer = words[1]
            elif keyword == "RECT":
                via["rects"].append((shape_layer, scaled(words[-4:])))
        elif layer:
            if keyword == "TYPE":
                layers[layer]["type"] = words[1]
            elif keyword == "WIDTH" and len(words) == 2 and layers[layer]["width"] is None:
                layers[layer]["width"] = round(float(words[1]) * units)
        elif keyword == "LAYER":
            layer = words[1]
            layers[layer] = {"type": None, "width": None}
        elif keyword == "VIA":
            via = {"name": words[1], "rects": []}
            vias[words[1]] = via
            shape_layer = None
        elif keyword == "MACRO":
            macro = {"name": words[1], "size": None, "origin": (0, 0), "class": None, "pins": {}, "obs": []}
            macros[words[1]] = macro
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            skip = words[1]
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            skip = keyword
    return layers, vias, macros


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def def_sections(path):
    text = open(path).read()
    header = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (units and design and die):
        raise ViewError(f"{path}: no UNITS, DESIGN or rectangular DIEAREA")
    header["units"] = int(units.group(1))
    header["design"] = design.group(1)
    header["die"] = tuple(int(value) for value in die.groups())
    sections = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1",
                             text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise ViewError(f"{path}: no {name} section")
    return header, sections


def def_statements(body):
    for statement in re.split(r";\s*(?=-|\Z)", body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words and words[0] == "-":
            yield words


def generated_via(words):
    """Metal shapes of a via made by a VIARULE, around its origin."""
    values = {}
    at = 0
    while at < len(words):
        if words[at] == "+" and at + 1 < len(words):
            key = words[at + 1]
            end = at + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values[key] = words[at + 2:end]
            at = end
        else:
            at += 1
    if "RECT" in values or "POLYGON" in values:
        rects = []
        for found in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
            rects.append((found.group(1), tuple(int(value) for value in found.groups()[1:])))
        return rects
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    bottom, _, top = values["LAYERS"]
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    offset_x, offset_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    shift = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    rects = []
    for layer, (enclosure_x, enclosure_y), (move_x, move_y) in (
            (bottom, (bottom_x, bottom_y), shift[0:2]), (top, (top_x, top_y), shift[2:4])):
        rects.append((layer, (offset_x + move_x - width // 2 - enclosure_x, offset_y + move_y - height // 2 - enclosure_y,
                              offset_x + move_x + width - width // 2 + enclosure_x,
                              offset_y + move_y + height - height // 2 + enclosure_y)))
    return rects


def wire_shapes(segment, width, extension, vias, shapes):
    """Shapes of one routed segment: points, vias and rectangles."""
    layer = segment[0]
    if width is None:
        raise ViewError(f"no wire width for {layer}")
    at, last = 1, None
    start = None
    while at < len(segment):
        word = segment[at]
        if word == "(":
            end = segment.index(")", at)
            values = segment[at + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            reach = int(values[2]) if len(values) > 2 else extension
            if start is not None:
                (x1, y1, reach1), (x2, y2) = start, (x, y)
                half = width // 2
                if x1 == x2:
                    shapes[layer].append((x1 - half, min(y1, y2) - reach1, x1 + half, max(y1, y2) + reach))
                elif y1 == y2:
                    shapes[layer].append((min(x1, x2) - reach1, y1 - half, max(x1, x2) + reach, y1 + half))
                else:
                    raise ViewError(f"diagonal wire on {layer}")
            start = (x, y, reach)
            last = (x, y)
            at = end + 1
        elif word == "RECT":
            end = segment.index(")", at)
            dx1, dy1, dx2, dy2 = (int(value) for value in segment[at + 2:end])
            shapes[layer].append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            at = end + 1
        elif word in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            at += 1 if word == "TAPER" else 2
        elif word in vias:
            other = None
            for via_layer, rect in vias[word]:
                if via_layer in shapes:
                    shapes[via_layer].append((last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]))
                    if via_layer != layer:
                        other = via_layer
            layer = other or layer
            start = (last[0], last[1], extension)
            at += 1
        else:
            raise ViewError(f"unread word '{word}' in a route on {layer}")


def layout_shapes(header, sections, layers, lef_vias, macros):
    routing = {name for name, layer in layers.items() if layer["type"] == "ROUTING"}
    shapes = {name: [] for name in routing}

    vias = {name: via["rects"] for name, via in lef_vias.items()}
    for words in def_statements(sections.get("VIAS", "")):
        vias[words[1]] = generated_via(words[2:])

    rules = collections.defaultdict(dict)
    for words in def_statements(sections.get("NONDEFAULTRULES", "")):
        for at, word in enumerate(words):
            if word == "LAYER":
                rules[words[1]][words[at + 1]] = int(words[at + 3])

    # instances, from their masters' pins and obstructions
    for words in def_statements(sections["COMPONENTS"]):
        master = macros.get(words[2])
        if master is None:
            raise ViewError(f"no LEF for {words[2]}")
        if "(" not in words:
            raise ViewError(f"{words[1]} is not placed")
        at = words.index("(")
        x, y, orient = int(words[at + 1]), int(words[at + 2]), words[at + 4]
        width, height = master["size"]
        for layer, rect in master["obs"] + [shape for pin in master["pins"].values() for shape in pin["shapes"]]:
            if layer in shapes:
                moved = (rect[0] + master["origin"][0], rect[1] + master["origin"][1],
                         rect[2] + master["origin"][0], rect[3] + master["origin"][1])
                shapes[layer].append(place(moved, orient, width, height, (x, y)))

    # routed and special wires
    for name in ("NETS", "SPECIALNETS"):
        for words in def_statements(sections[name]):
            rule = None
            if "NONDEFAULTRULE" in words:
                rule = rules[words[words.index("NONDEFAULTRULE") + 1]]
            segments, current = [], None
            at = 0
            while at < len(words):
                word = words[at]
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(words) and words[at + 1] in layers:
                    current = [words[at + 1]]
                    segments.append(current)
                    at += 2
                    continue
                if current is not None:
                    if word == "+" and at + 1 < len(words) and words[at + 1] not in ("SHAPE", "MASK"):
                        current = None
                    else:
                        current.append(word)
                at += 1
            for segment in segments:
                layer = segment[0]
                if layer not in shapes:
                    continue
                # a special wire states its width and ends flush; "+ SHAPE" and "+ MASK" pairs are dropped
                cleaned, skip = [], 0
                for word in segment[2:] if name == "SPECIALNETS" else segment[1:]:
                    if skip:
                        skip -= 1
                    elif word == "+":
                        skip = 2
                    else:
                        cleaned.append(word)
                if name == "SPECIALNETS":
                    wire_shapes([layer] + cleaned, int(segment[1]), 0, vias, shapes)
                else:
                    taper = "TAPER" in segment[1:2]
                    width = layers[layer]["width"] if taper or not rule else rule.get(layer, layers[layer]["width"])
                    wire_shapes([layer] + cleaned, width, width // 2, vias, shapes)

    for words in def_statements(sections.get("BLOCKAGES", "")):
        if words[1] == "LAYER" and words[2] in shapes:
            for found in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
                shapes[words[2]].append(tuple(int(value) for value in found.groups()))
    return shapes


def layout_pins(sections):
    pins = {}
    for words in def_statements(sections["PINS"]):
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes, pending = [], []
        at = 0
        while at < len(words):
            if words[at] == "LAYER":
                layer = words[at + 1]
                at += 2
                while words[at] != "(":
                    at += 1
                x1, y1 = int(words[at + 1]), int(words[at + 2])
                x2, y2 = int(words[at + 5]), int(words[at + 6])
                pending.append((layer, (x1, y1, x2, y2)))
                at += 8
            elif words[at] in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                if orient != "N":
                    raise ViewError(f"pin {name} has orientation {orient}, which is not read")
                shapes += [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in pending]
                pending = []
                at += 6
            else:
                at += 1
        if pending:
            raise ViewError(f"pin {name} has a shape without a placement")
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    return pins


# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = hole
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    pieces = []
    if b1 > y1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    low, high = max(y1, b1), min(y2, b2)
    if a1 > x1:
        pieces.append((x1, low, a1, high))
    if a2 < x2:
        pieces.append((a2, low, x2, high))
    return pieces


class Cover:
    """Obstructions of one layer, bucketed on a coarse grid."""

    STEP = 50000

    def __init__(self, rects):
        self.buckets = collections.defaultdict(list)
        for rect in rects:
            for column in range(rect[0] // self.STEP, rect[2] // self.STEP + 1):
                for row in range(rect[1] // self.STEP, rect[3] // self.STEP + 1):
                    self.buckets[(column, row)].append(rect)

    def covers(self, rect):
        near = set()
        for column in range(rect[0] // self.STEP, rect[2] // self.STEP + 1):
            for row in range(rect[1] // self.STEP, rect[3] // self.STEP + 1):
                near.update(self.buckets.get((column, row), ()))
        pieces = [rect]
        for hole in near:
            pieces = [piece for part in pieces for piece in subtract(part, hole)]
            if not pieces:
                return True
        return False


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check(options):
    header, sections = def_sections(options.def_file)
    units = header["units"]
    layers, vias, macros = {}, {}, {}
    for path in options.cell_lef:
        found_layers, found_vias, found_macros = read_lef(path, units)
        layers.update(found_layers)
        vias.update(found_vias)
        macros.update(found_macros)
    _, _, view = read_lef(options.lef, units)
    faults, notes = [], []

    if list(view) != [header["design"]]:
        raise ViewError(f"{options.lef}: expected the one macro {header['design']}, found {', '.join(view) or 'none'}")
    block = view[header["design"]]

    # outline
    x1, y1, x2, y2 = header["die"]
    if block["size"] != (x2 - x1, y2 - y1):
        faults.append(f"outline {block['size']} against the die {(x2 - x1, y2 - y1)} (database units)")
    if block["origin"] != (-x1, -y1):
        faults.append(f"origin {block['origin']} against the die's corner {(x1, y1)}")
    print(f"outline: {block['size'][0] / units:.3f} x {block['size'][1] / units:.3f} um, "
          f"die {(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f} um")

    # pins
    pins = layout_pins(sections)
    for name in sorted(set(pins) | set(block["pins"])):
        if name not in block["pins"]:
            faults.append(f"pin {name} of the layout is missing from the LEF")
            continue
        if name not in pins:
            faults.append(f"pin {name} of the LEF is not in the layout")
            continue
        lef_pin, def_pin = block["pins"][name], pins[name]
        if (lef_pin["direction"] or "").upper() != (def_pin["direction"] or "").upper():
            faults.append(f"pin {name}: direction {lef_pin['direction']} against {def_pin['direction']}")
        if (lef_pin["use"] or "SIGNAL").upper() != def_pin["use"].upper():
            faults.append(f"pin {name}: use {lef_pin['use']} against {def_pin['use']}")
        if collections.Counter(lef_pin["shapes"]) != collections.Counter(def_pin["shapes"]):
            faults.append(f"pin {name}: shapes {sorted(lef_pin['shapes'])} against {sorted(def_pin['shapes'])}")
    shape_count = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"pins: {len(pins)} in the layout with {shape_count} shapes, {len(block['pins'])} in the LEF")

    # obstructions
    obstructions = collections.defaultdict(list)
    for layer, rect in block["obs"]:
        obstructions[layer].append(rect)
        if rect[0] < 0 or rect[1] < 0 or rect[2] > x2 - x1 or rect[3] > y2 - y1:
            faults.append(f"obstruction {rect} on {layer} reaches outside the outline")
    shapes = layout_shapes(header, sections, layers, vias, macros)
    for layer in sorted(shapes, key=lambda name: list(layers).index(name)):
        if not shapes[layer]:
            continue
        cover = Cover([(rect[0] + x1, rect[1] + y1, rect[2] + x1, rect[3] + y1) for rect in obstructions[layer]])
        open_shapes = [rect for rect in shapes[layer] if not cover.covers(rect)]
        print(f"obstructions: {layer:<10} {len(shapes[layer]):8d} shapes, {len(obstructions[layer])} obstructions, "
              f"{len(open_shapes)} uncovered")
        if open_shapes:
            sample = ", ".join(str(rect) for rect in open_shapes[:3])
            faults.append(f"{len(open_shapes)} shapes on {layer} lie outside every obstruction, such as {sample}")
    covered_pins = sorted({name for name, pin in block["pins"].items() for layer, rect in pin["shapes"]
                           if Cover(obstructions[layer]).covers(rect)})
    if covered_pins:
        notes.append(f"{len(covered_pins)} of {len(block['pins'])} pins lie under an obstruction of their own layer")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF")
    options = parser.parse_args()
    try:
        faults, notes = check(options)
    except (ViewError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"{options.lef}: cannot check: {error}")
        return 1
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"MISMATCH {fault}")
    print(f"{options.lef}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
