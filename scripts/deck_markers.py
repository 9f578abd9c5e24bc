#!/usr/bin/env python3
# ===========================================================================
# deck_markers.py  DRC report markers by rule and placement
# ===========================================================================

import argparse
import collections
import glob
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

KIT_CELLS = [
    ("I/O cells", re.compile(r"sg13g2_(IOPad|Corner|Filler\d)")),
    ("bond pads", re.compile(r"bondpad")),
    ("SRAM macros", re.compile(r"RM_IHPSG13_")),
    ("seal ring", re.compile(r"sealring")),
]
OWN = "own layout"
CLASSES = [name for name, _ in KIT_CELLS] + [OWN]

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
GEOMETRY = ("polygon", "box", "edge", "edge-pair", "path", "text")
QUARTER_TURNS = ("W", "E", "FW", "FE")


class MarkerError(Exception):
    pass


# ---------------------------------------------------------------------------
# Transformations
# ---------------------------------------------------------------------------

def parse_trans(text):
    # Simple and complex forms: "r90 1.5,2", "m45 *1 1.5,2".
    match = re.fullmatch(rf"\s*([rm])(\d+(?:\.\d*)?)\s*(?:\*({NUMBER}))?\s*({NUMBER}),({NUMBER})\s*", text or "")
    if not match:
        raise MarkerError(f"unreadable transformation '{text}'")
    mirror = match.group(1) == "m"
    angle = float(match.group(2))
    scale = float(match.group(3) or 1.0)
    shift = (float(match.group(4)), float(match.group(5)))
    if mirror:
        angle_rad = math.radians(2 * angle)
        matrix = (math.cos(angle_rad), math.sin(angle_rad), math.sin(angle_rad), -math.cos(angle_rad))
    else:
        angle_rad = math.radians(angle)
        matrix = (math.cos(angle_rad), -math.sin(angle_rad), math.sin(angle_rad), math.cos(angle_rad))
    return tuple(scale * value for value in matrix), shift


def apply_trans(trans, point):
    (a, b, c, d), (dx, dy) = trans
    x, y = point
    return a * x + b * y + dx, c * x + d * y + dy


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def text_of(element, tag):
    child = element.find(tag)
    return (child.text or "").strip() if child is not None else ""


def read_report(path):
    if not os.path.isfile(path):
        raise MarkerError(f"{path}: no such report")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise MarkerError(f"{path}: not a readable report ({error})")
    top = text_of(root, "top-cell")
    categories_element = root.find("categories")
    cells_element = root.find("cells")
    items_element = root.find("items")
    if not top or categories_element is None or cells_element is None or items_element is None:
        raise MarkerError(f"{path}: report lacks its top cell, categories, cells or items")

    categories = {}

    def collect(element, prefix):
        for category in element.findall("category"):
            name = prefix + text_of(category, "name")
            categories[name] = text_of(category, "description")
            sub = category.find("categories")
            if sub is not None:
                collect(sub, name + ".")

    collect(categories_element, "")

    references = {}
    for cell in cells_element.findall("cell"):
        name = text_of(cell, "name")
        variant = text_of(cell, "variant")
        key = f"{name}:{variant}" if variant else name
        refs = []
        for ref in cell.iter("ref"):
            refs.append((text_of(ref, "parent"), parse_trans(text_of(ref, "trans"))))
        references[key] = refs

    items = []
    for item in items_element.findall("item"):
        category = text_of(item, "category").strip("'")
        if category not in categories:
            raise MarkerError(f"{path}: marker of rule '{category}', which the report does not declare")
        cell = text_of(item, "cell")
        shapes, notes = [], []
        values = item.find("values")
        for value in values.findall("value") if values is not None else []:
            text = (value.text or "").strip()
            kind, _, body = text.partition(":")
            if kind.strip() in GEOMETRY:
                points = [(float(x), float(y)) for x, y in POINT.findall(body)]
                if not points:
                    raise MarkerError(f"{path}: marker of '{category}' with an empty shape")
                shapes.append(points)
            elif text:
                notes.append(text)
        if not shapes:
            raise MarkerError(f"{path}: marker of '{category}' in {cell} has no shape")
        items.append({"rule": category, "cell": cell, "shapes": shapes, "notes": notes})
    return top, categories, references, items


def base_name(cell):
    return cell.split(":")[0].split("$")[0]


def kit_class(cell):
    for name, pattern in KIT_CELLS:
        if pattern.match(base_name(cell)):
            return name
    return None


def paths_to_top(cell, top, references, seen=()):
    # Every placement of a report cell in the top cell, as (kit class on the
    # way up, transformation).
    if base_name(cell) == top:
        return [(None, None)]
    if cell in seen or cell not in references or not references[cell]:
        raise MarkerError(f"cell {cell} has no placement in {top}")
    own_class = kit_class(cell)
    placements = []
    for parent, trans in references[cell]:
        for parent_class, parent_trans in paths_to_top(parent, top, references, seen + (cell,)):
            combined = trans if parent_trans is None else compose(parent_trans, trans)
            placements.append((parent_class or own_class, combined))
    return placements


def compose(outer, inner):
    (a, b, c, d), shift = inner
    (p, q, r, s), _ = outer
    matrix = (p * a + q * c, p * b + q * d, r * a + s * c, r * b + s * d)
    return matrix, apply_trans(outer, shift)


# ---------------------------------------------------------------------------
# DEF and LEF
# ---------------------------------------------------------------------------

def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_components(def_path, sizes):
    units = None
    instances = []
    with open(def_path, errors="replace") as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise MarkerError(f"{def_path}: no LEF size for {master}")
                if units is None:
                    raise MarkerError(f"{def_path}: components come before UNITS")
                width, height = sizes[master]
                if orient in QUARTER_TURNS:
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                instances.append((name, master, (left, bottom, left + width, bottom + height)))
    if units is None or not instances:
        raise MarkerError(f"{def_path}: no UNITS or no placed components")
    return units, instances


def read_nets(def_path, units, boxes, margin):
    # Nets routed within margin of any box, and every instance's pin nets.
    near = collections.defaultdict(set)
    pins = collections.defaultdict(list)
    grid = Grid([(index, "", (left - margin, bottom - margin, right + margin, top + margin))
                 for index, (left, bottom, right, top) in enumerate(boxes)])

    def touch(net, first, second):
        left, right = sorted((first[0], second[0]))
        bottom, top = sorted((first[1], second[1]))
        for index, _, _ in grid.find((left, bottom, right, top), touching=True):
            near[index].add(net)

    with open(def_path, errors="replace") as handle:
        inside = False
        statement = []
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            position = 2
            while position < len(words) and words[position] != "+":
                if words[position] == "(" and position + 3 < len(words):
                    pins[words[position + 1]].append((words[position + 2], net))
                    position += 4
                else:
                    position += 1
            last = None
            while position < len(words):
                word = words[position]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    last = None
                elif word == "(" and position + 2 < len(words):
                    x = last[0] if words[position + 1] == "*" else int(words[position + 1]) / units
                    y = last[1] if words[position + 2] == "*" else int(words[position + 2]) / units
                    point = (x, y)
                    touch(net, last or point, point)
                    last = point
                    while position < len(words) and words[position] != ")":
                        position += 1
                elif word == "RECT" and last and position + 5 < len(words):
                    offsets = [int(value) / units for value in words[position + 2:position + 6]]
                    touch(net, (last[0] + offsets[0], last[1] + offsets[1]),
                          (last[0] + offsets[2], last[1] + offsets[3]))
                    position += 6
                position += 1
    return near, pins


# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

def compact(note):
    # Property values of the antenna decks, "[#m2_ratio] float: 77.8"; zeros
    # are left out.
    match = re.fullmatch(rf"\[#(\S+)\]\s*float:\s*({NUMBER})", note)
    if not match:
        return note
    value = float(match.group(2))
    return f"{match.group(1)}={value:.1f}" if value else ""


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(first, second, touching=False):
    if touching:
        return first[0] <= second[2] and first[2] >= second[0] and first[1] <= second[3] and first[3] >= second[1]
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


class Grid:
    def __init__(self, instances, step=50.0):
        self.step = step
        self.buckets = collections.defaultdict(list)
        for entry in instances:
            left, bottom, right, top = entry[2]
            for column in range(int(left // step), int(right // step) + 1):
                for row in range(int(bottom // step), int(top // step) + 1):
                    self.buckets[column, row].append(entry)

    def find(self, box, touching=False):
        found = {}
        for column in range(int(box[0] // self.step), int(box[2] // self.step) + 1):
            for row in range(int(box[1] // self.step), int(box[3] // self.step) + 1):
                for entry in self.buckets.get((column, row), ()):
                    if overlaps(entry[2], box, touching):
                        found[entry[0]] = entry
        return list(found.values())


def place(box, kit_grid, die, seal_width):
    hits = kit_grid.find(box)
    if hits:
        return kit_class(hits[0][1])
    if (box[0] < die[0] + seal_width or box[1] < die[1] + seal_width
            or box[2] > die[2] - seal_width or box[3] > die[3] - seal_width):
        return "seal ring"
    return OWN


def read_die(def_path, units):
    with open(def_path, errors="replace") as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                values = [int(value) / units for value in re.findall(r"-?\d+", line)]
                return values[0], values[1], values[2], values[3]
    raise MarkerError(f"{def_path}: no DIEAREA")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def default_lefs():
    platform = os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/ihp-sg13g2")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    return (sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
            + sorted(glob.glob(os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", "*.lef"))))


def main():
    parser = argparse.ArgumentParser(
        description="Count DRC markers per rule and place them in kit cells or the own layout.",
        epilog="Exit status: 0 none in the own layout, 2 markers in the own layout, 1 unreadable input.")
    parser.add_argument("reports", nargs="+", help="KLayout report databases (.lyrdb)")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", help="LEF files for cell sizes (default: platform and SRAM LEFs)")
    # The kit's seal ring as placed ends 36.4 um inside the die edge.
    parser.add_argument("--seal-ring", type=float, default=40.0,
                        help="width of the seal ring band inside the die edge, um")
    parser.add_argument("--margin", type=float, default=0.5, help="search distance for nearby nets and cells, um")
    parser.add_argument("--list", type=int, default=40, help="own-layout markers listed per rule")
    args = parser.parse_args()

    try:
        lefs = args.lef or default_lefs()
        for path in lefs + [args.def_path]:
            if not os.path.isfile(path):
                raise MarkerError(f"{path}: no such file")
        sizes = read_sizes(lefs)
        units, instances = read_components(args.def_path, sizes)
        die = read_die(args.def_path, units)
        kit_grid = Grid([entry for entry in instances if kit_class(entry[1])])
        cell_grid = Grid([entry for entry in instances if not kit_class(entry[1])], step=20.0)

        counts = collections.defaultdict(collections.Counter)
        own = []
        in_cells = collections.Counter()
        for path in args.reports:
            top, categories, references, items = read_report(path)
            for rule in categories:
                counts.setdefault(rule, collections.Counter())
            for item in items:
                if base_name(item["cell"]) != top:
                    in_cells[item["rule"], item["cell"]] += 1
                for carried_class, trans in paths_to_top(item["cell"], top, references):
                    for shape in item["shapes"]:
                        points = shape if trans is None else [apply_trans(trans, point) for point in shape]
                        box = bounding_box(points)
                        where = carried_class or place(box, kit_grid, die, args.seal_ring)
                        counts[item["rule"]][where] += 1
                        if where == OWN:
                            own.append({**item, "box": box})
    except MarkerError as error:
        print(f"deck_markers: {error}", file=sys.stderr)
        return 1

    # Nearby cells and nets
    listed = collections.Counter()
    shown = []
    for marker in own:
        listed[marker["rule"]] += 1
        if listed[marker["rule"]] <= args.list:
            shown.append(marker)
    near, pins = ({}, {})
    if shown:
        near, pins = read_nets(args.def_path, units, [marker["box"] for marker in shown], args.margin)

    # Counts per rule
    print(f"{'Rule':<28} {'Markers':>8}  " + "  ".join(f"{name:>11}" for name in CLASSES))
    total = collections.Counter()
    for rule in sorted(counts):
        row = counts[rule]
        if not sum(row.values()):
            continue
        total.update(row)
        print(f"{rule:<28} {sum(row.values()):>8}  " + "  ".join(f"{row[name]:>11}" for name in CLASSES))
    print(f"{'all rules':<28} {sum(total.values()):>8}  " + "  ".join(f"{total[name]:>11}" for name in CLASSES))
    print(f"rules checked: {len(counts)}, rules with markers: {sum(1 for row in counts.values() if sum(row.values()))}")

    # Markers inside cells
    # A hierarchical deck reports a marker once in its cell (per orientation
    # variant), so one entry stands for every placement of that cell.
    if in_cells:
        print(f"\n{'Rule':<28} {'Entries':>8}  Cell (each entry stands for every placement)")
        for (rule, cell), count in sorted(in_cells.items()):
            print(f"{rule:<28} {count:>8}  {cell}")

    # Markers in the own layout
    for index, marker in enumerate(shown):
        left, bottom, right, top = marker["box"]
        grown = (left - args.margin, bottom - args.margin, right + args.margin, top + args.margin)
        cells = sorted(cell_grid.find(grown), key=lambda entry: entry[0])
        print(f"\nOWN {marker['rule']}  ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f})  cell {marker['cell']}")
        if marker["notes"]:
            print(f"    values {' '.join(compact(note) for note in marker['notes'] if compact(note))}")
        for name, master, _ in cells[:8]:
            pin_nets = " ".join(f"{pin}={net}" for pin, net in sorted(pins.get(name, [])))
            print(f"    cell   {name} ({master}) {pin_nets}")
        print(f"    nets   {' '.join(sorted(near.get(index, set()))[:12]) or '-'}")
    unlisted = {rule: count - args.list for rule, count in listed.items() if count > args.list}
    if unlisted:
        print()
    for rule, count in sorted(unlisted.items()):
        print(f"{rule}: {count} more own-layout markers not listed")

    return 2 if own else 0


if __name__ == "__main__":
    sys.exit(main())
