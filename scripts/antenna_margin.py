#!/usr/bin/env python3
# ===========================================================================
# antenna_margin.py  Lowered antenna rule values and the worst gates
# ===========================================================================

import argparse
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
          ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
          ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]

# Rules whose markers carry their ratios, by the rule value that limits them
RATED = {f"Ant.b_{layer}": ("Ant_b", total) for layer, total in METALS}
RATED.update({f"Ant.d_{layer}": ("Ant_d", total) for layer, total in VIAS})

# The poly and contact rules mark no ratio. They run at the share itself,
# so each of their markers fails the margin.
UNRATED = {"Ant.a": "Ant_a", "Ant.c": "Ant_c"}

# Diode size and well rules, which fail on any marker
DIODE_RULES = ["Ant.g", "Ant.h", "Ant.i"]

# The stricter deck credits no diode, so a marker here means that another
# deck ran.
CREDITED = [f"Ant.e_{layer}" for layer, _ in METALS] + [f"Ant.f_{layer}" for layer, _ in VIAS]

EXPECTED = list(UNRATED) + list(RATED) + CREDITED + DIODE_RULES

# The rated rules are lowered to this share of the kit's values, which lists
# every gate above it with its ratio.
FLOOR = 0.25

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
PROPERTY = re.compile(rf"\[#(\w+)\] float: ({NUMBER}|nan|inf)$")
SHAPE = re.compile(r"(polygon|box): \((.*)\)$")
RULE_VALUE = re.compile(rf"(?:=|:)\s*({NUMBER})\.?\s*$")

ROWS = 10
ROWS_OVER = 50


class MarginError(Exception):
    pass


# ---------------------------------------------------------------------------
# Rule values
# ---------------------------------------------------------------------------

def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise MarginError(f"{path}: not readable as JSON ({error})")


def kit_rules(default_path, tech_path):
    # The deck takes the technology file's values and lets the default
    # file's override them.
    default = read_json(default_path).get("drc_rules")
    tech = read_json(tech_path).get("drc_rules")
    if not isinstance(default, dict) or not isinstance(tech, dict):
        raise MarginError("the kit's rule files lack their drc_rules")
    rules = dict(tech)
    rules.update(default)
    return rules


def write_rules(args):
    rules = kit_rules(args.kit_default, args.kit_tech)
    kit = {}
    for name in ("Ant_a", "Ant_b", "Ant_c", "Ant_d", "Ant_e", "Ant_f"):
        try:
            kit[name] = float(rules[name])
        except (KeyError, TypeError, ValueError):
            raise MarginError(f"the kit's rule files give no number for {name}")
        if kit[name] <= 0:
            raise MarginError(f"the kit's {name} is {kit[name]}")
    share = args.limit / 100.0
    for name in ("Ant_b", "Ant_d"):
        rules[name] = round(kit[name] * FLOOR, 6)
    for name in ("Ant_a", "Ant_c"):
        rules[name] = round(kit[name] * share, 6)
    lowered = {"drc_rules": rules,
               "antenna_margin": {"limit_percent": args.limit, "kit": kit}}
    with open(args.out, "w") as handle:
        json.dump(lowered, handle, indent=1)
        handle.write("\n")
    print(f"antenna_margin: metal {rules['Ant_b']:g} of {kit['Ant_b']:g}, via {rules['Ant_d']:g} of "
          f"{kit['Ant_d']:g}, poly {rules['Ant_a']:g} of {kit['Ant_a']:g}, "
          f"contact {rules['Ant_c']:g} of {kit['Ant_c']:g}")


def read_lowered(path):
    data = read_json(path)
    rules = data.get("drc_rules")
    margin = data.get("antenna_margin")
    if not isinstance(rules, dict) or not isinstance(margin, dict) or not isinstance(margin.get("kit"), dict):
        raise MarginError(f"{path}: lacks drc_rules or antenna_margin")
    try:
        lowered = {name: float(rules[name]) for name in ("Ant_a", "Ant_b", "Ant_c", "Ant_d")}
        kit = {name: float(margin["kit"][name]) for name in ("Ant_a", "Ant_b", "Ant_c", "Ant_d")}
        limit = float(margin["limit_percent"])
    except (KeyError, TypeError, ValueError) as error:
        raise MarginError(f"{path}: rule value missing or not a number ({error})")
    return lowered, kit, limit


# ---------------------------------------------------------------------------
# Markers
# ---------------------------------------------------------------------------

def text_of(element, tag):
    child = element.find(tag)
    return (child.text or "").strip() if child is not None else ""


def read_markers(path, lowered):
    if not os.path.isfile(path):
        raise MarginError(f"{path}: no such report")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise MarginError(f"{path}: not a readable report ({error})")
    top = text_of(root, "top-cell")
    categories_element = root.find("categories")
    items_element = root.find("items")
    if not top or categories_element is None or items_element is None:
        raise MarginError(f"{path}: report lacks its top cell, categories or items")

    # The deck prints each rule's value into its description, which shows
    # that it took the lowered file.
    described = {}
    for category in categories_element.findall("category"):
        described[text_of(category, "name")] = text_of(category, "description")
    missing = [name for name in EXPECTED if name not in described]
    if missing:
        raise MarginError(f"{path}: the deck did not reach {', '.join(missing[:4])}"
                          f"{' and more' if len(missing) > 4 else ''}")
    checks = dict(UNRATED)
    checks.update({name: value for name, (value, _) in RATED.items()})
    for name, rule in checks.items():
        match = RULE_VALUE.search(described[name])
        if not match or not math.isclose(float(match.group(1)), lowered[rule], rel_tol=1e-6):
            raise MarginError(f"{path}: {name} ran at '{described[name]}', not at {lowered[rule]:g}")

    markers = []
    for number, item in enumerate(items_element.findall("item"), 1):
        rule = text_of(item, "category").strip("'")
        where = f"{path}: marker {number} ({rule})"
        if rule not in described:
            raise MarginError(f"{where}: rule that the report does not declare")
        if rule in CREDITED:
            raise MarginError(f"{where}: a diode was credited, so the deck is not the stricter one")
        if text_of(item, "cell") != top:
            raise MarginError(f"{where}: placed in cell '{text_of(item, 'cell')}', not in {top}")
        shape = None
        values = {}
        element = item.find("values")
        for value in element.findall("value") if element is not None else []:
            text = (value.text or "").strip()
            match = SHAPE.match(text)
            if match and shape is None:
                points = [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
                if len(points) < 2:
                    raise MarginError(f"{where}: shape '{text}' has too few points")
                shape = points
                continue
            match = PROPERTY.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            raise MarginError(f"{where}: value '{text}' not understood")
        if shape is None:
            raise MarginError(f"{where}: no shape")
        if rule in RATED:
            total = RATED[rule][1]
            if total not in values or not math.isfinite(values[total]):
                raise MarginError(f"{where}: no finite {total}")
            if values.get("has_diode") != 0:
                raise MarginError(f"{where}: has_diode is {values.get('has_diode')}, not 0")
        markers.append({"rule": rule, "shape": shape, "values": values})
    return markers


def box_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def worst_gates(markers, kit):
    # Each gate is held at the highest cumulative ratio of any marker on it,
    # and the lowest layer that reaches it names the rule.
    order = {rule: index for index, rule in enumerate(RATED)}
    gates = {}
    failures = []
    for marker in markers:
        rule = marker["rule"]
        box = box_of(marker["shape"])
        if rule in RATED:
            limit_name, total = RATED[rule]
            ratio = marker["values"][total]
            key = (box, limit_name)
            held = gates.get(key)
            if held is None or ratio > held["ratio"] or (ratio == held["ratio"] and order[rule] < order[held["rule"]]):
                gates[key] = {"box": box, "rule": rule, "sum": total, "ratio": ratio, "limit": kit[limit_name]}
        else:
            failures.append({"box": box, "rule": rule})
    return sorted(gates.values(), key=lambda gate: -gate["ratio"] / gate["limit"]), failures


# ---------------------------------------------------------------------------
# Instances and nets
# ---------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise MarginError(f"{path}: no such DEF")
    units = None
    components = {}
    pin_nets = {}
    section = None
    words = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if section is None:
                head = line.split()
                if head[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(head[3])
                elif head[:1] == ["COMPONENTS"]:
                    section = "components"
                elif head[:1] == ["NETS"]:
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                words = []
                continue
            words.extend(line.split())
            if not words or words[-1] != ";":
                continue
            statement, words = words, []
            if statement[0] != "-":
                continue
            if section == "components":
                name, master = statement[1], statement[2]
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        x, y = float(statement[index + 2]), float(statement[index + 3])
                        components[(x, y)] = components.get((x, y), []) + [(name, master)]
                        break
            else:
                net = statement[1]
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    pin_nets[(statement[index + 1], statement[index + 2])] = net
                    index += 4
    if units is None or not components or not pin_nets:
        raise MarginError(f"{path}: no units, components or nets")
    return units, components, pin_nets


class Finder:
    def __init__(self, gds_path, def_path):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.read(gds_path)
        self.top = self.layout.top_cell()
        self.units, self.components, self.pin_nets = read_def(def_path)
        # the kit's cell outline, GatPoly, Cont, Metal1 and Metal1 pin text
        index = self.layout.find_layer
        self.boundary = index(189, 4)
        self.layers = {name: index(*pair) for name, pair in
                       {"poly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "label": (8, 25)}.items()}

    def find(self, box):
        db = self.db
        centre = db.DPoint((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if self.boundary is None:
            return "-", "-"
        for inst in self.top.each_overlapping_inst(db.DBox(centre, centre)):
            outline = inst.dbbox_per_layer(self.boundary)
            if outline.empty() or not outline.contains(centre):
                continue
            key = (round(outline.left * self.units), round(outline.bottom * self.units))
            named = [name for name, master in self.components.get(key, []) if master == inst.cell.name]
            if len(named) != 1:
                continue
            pin = self.pin_of(inst.cell, inst.dcplx_trans.inverted() * centre)
            net = self.pin_nets.get((named[0], pin)) if pin else None
            return f"{unescape(named[0])}/{pin or '?'} ({inst.cell.name})", unescape(net) if net else "-"
        return "-", "-"

    def pin_of(self, cell, point):
        # gate poly, its contacts, their Metal1 and the pin label on it
        db = self.db
        if None in self.layers.values():
            return None
        window = db.DBox(point, point).enlarged(10, 10).to_itype(self.layout.dbu)
        spot = db.Region(db.DBox(point, point).enlarged(0.005, 0.005).to_itype(self.layout.dbu))
        shapes = {name: db.Region(cell.begin_shapes_rec_overlapping(layer, window))
                  for name, layer in self.layers.items() if name != "label"}
        poly = shapes["poly"].merged().interacting(spot)
        metal = shapes["metal1"].merged().interacting(shapes["cont"].interacting(poly))
        names = set()
        for text in db.Texts(cell.begin_shapes_rec_overlapping(self.layers["label"], window)).interacting(metal).each():
            names.add(text.string)
        names -= {"VDD", "VSS"}
        return "+".join(sorted(names)) if names else None


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def report(args):
    lowered, kit, limit = read_lowered(args.rules)
    markers = read_markers(args.report, lowered)
    gates, failures = worst_gates(markers, kit)
    finder = Finder(args.gds, args.def_file) if args.def_file else None
    over = [gate for gate in gates if gate["ratio"] > gate["limit"] * limit / 100.0]

    # The gates of one pin share their ratio and are listed once.
    rows = []
    for gate in gates:
        if len(rows) >= max(ROWS, min(len(over), ROWS_OVER)):
            break
        instance, net = finder.find(gate["box"]) if finder else ("-", "-")
        if instance != "-":
            same = [row for row in rows if (row["instance"], row["sum"], row["ratio"]) ==
                    (instance, gate["sum"], gate["ratio"])]
            if same:
                same[0]["gates"] += 1
                continue
        rows.append(dict(gate, instance=instance, net=net, gates=1))

    print(f"antenna_margin: {len(markers)} markers, {len(gates)} gates at or above {lowered['Ant_b']:g} "
          f"of {kit['Ant_b']:g} (metal) or {lowered['Ant_d']:g} of {kit['Ant_d']:g} (via)")
    if rows:
        print(f"{'Ratio':>8}  {'Limit':>5}  {'Share':>6}  {'Rule':<16} {'Sum':<10} {'X (um)':>9} {'Y (um)':>9}  "
              f"{'Gates':>5}  {'Instance/pin':<42} Net")
    for row in rows:
        x0, y0, x1, y1 = row["box"]
        print(f"{row['ratio']:8.2f}  {row['limit']:5g}  {100 * row['ratio'] / row['limit']:5.1f}%  "
              f"{row['rule']:<16} {row['sum']:<10} {(x0 + x1) / 2:9.3f} {(y0 + y1) / 2:9.3f}  "
              f"{row['gates']:5d}  {row['instance']:<42} {row['net']}")
    listed = sum(row["gates"] for row in rows)
    if len(over) > listed:
        print(f"antenna_margin: {len(over) - listed} more gates above {limit:g}% not listed")
    for failure in failures[:ROWS_OVER]:
        x0, y0, x1, y1 = failure["box"]
        print(f"antenna_margin: {failure['rule']} marker at {(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}")

    if gates:
        worst = gates[0]
        summary = (f"worst {worst['ratio']:.1f} of {worst['limit']:g} ({worst['sum']}, "
                   f"{100 * worst['ratio'] / worst['limit']:.1f}%), limit {limit:g}%")
    else:
        summary = f"no gate at or above {FLOOR * 100:g}% of its limit, limit {limit:g}%"
    reasons = []
    if over:
        reasons.append(f"{len(over)} gates above {limit:g}%")
    if failures:
        reasons.append(f"{len(failures)} markers of {', '.join(sorted({failure['rule'] for failure in failures}))}")
    if reasons:
        print(f"ANTENNA MARGIN FAIL: {summary}; {'; '.join(reasons)}")
        return 1
    print(f"ANTENNA MARGIN PASS: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios of the stricter deck against a share of the limit")
    commands = parser.add_subparsers(dest="command", required=True)
    rules = commands.add_parser("rules", help="write the lowered rule values")
    rules.add_argument("--kit-default", required=True)
    rules.add_argument("--kit-tech", required=True)
    rules.add_argument("--limit", type=float, required=True)
    rules.add_argument("--out", required=True)
    worst = commands.add_parser("report", help="list the worst gates of a lowered run")
    worst.add_argument("--rules", required=True)
    worst.add_argument("--gds")
    worst.add_argument("--def", dest="def_file")
    worst.add_argument("report")
    args = parser.parse_args()

    try:
        if args.command == "rules":
            if not FLOOR * 100 < args.limit <= 100:
                raise MarginError(f"limit {args.limit:g}% must lie above {FLOOR * 100:g}% and at most 100%")
            write_rules(args)
            return 0
        if args.def_file and not args.gds:
            raise MarginError("a DEF needs the GDS beside it")
        return report(args)
    except MarginError as error:
        print(f"antenna_margin: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
