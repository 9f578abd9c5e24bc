#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Placed layout against the floorplan and scan targets
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys

LOWER_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_LAYERS = LOWER_LAYERS
UPRIGHT = {"W", "E", "FW", "FE"}

# pin edge of a macro in its own frame, turned by each DEF orientation
TURN = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "W": {"south": "east", "north": "west", "west": "south", "east": "north"},
    "E": {"south": "west", "north": "east", "west": "north", "east": "south"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "FW": {"south": "west", "north": "east", "west": "south", "east": "north"},
    "FE": {"south": "east", "north": "west", "west": "north", "east": "south"},
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failures += 1


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([^;]+?)\s*(;.*)?$", line)
        if match and not match.group(2).startswith("["):
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef(paths):
    macros = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2) or pin.group(1).endswith("!"):
                    continue
                for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(v) for v in rect.groups()))
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
        for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"LAYER (\S+)", match.group(2)))
    return macros, vias


def read_def(path):
    text = open(path).read()
    layout = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(v) for v in die.groups())
    layout["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        layout["rows"].append((x, y, x + count * step))
    layout["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, _, x, y, orient = match.groups()
        layout["components"][name] = (master, int(x), int(y), orient)
    layout["unplaced"] = len(re.findall(r"\+ UNPLACED", section))
    layout["blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for line in (section.group(1).splitlines() if section else []):
        match = re.search(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            layer = match.group(2) or "PLACEMENT"
            layout["blockages"].append((layer, tuple(int(v) for v in match.groups()[2:])))
    # metal fill of a finished layout
    layout["fills"] = []
    section = re.search(r"^FILLS \d+ ;(.*?)^END FILLS", text, re.M | re.S)
    for match in re.finditer(r"- LAYER (\S+)[^;]*?((?:RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s*)+)", section.group(1) if section else ""):
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2)):
            x1, y1, x2, y2 = (int(v) for v in rect.groups())
            layout["fills"].append((match.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    layout["def_vias"] = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+)(.*?);", section.group(1) if section else "", re.S):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", match.group(2))
        found = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", match.group(2)))
        layout["def_vias"][match.group(1)] = found
    layout["special"] = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    layout["nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        head = entry.split("+")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        layout["nets"][name] = {"pins": pins, "wiring": entry}
    return layout


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def placed_box(master, x, y, orient, units):
    width, height = (round(v * units) for v in master["size"])
    if orient in UPRIGHT:
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(master):
    width, height = master["size"]
    distances = {"south": [], "north": [], "west": [], "east": []}
    for x1, y1, x2, y2 in master["pins"]:
        distances["south"].append(y1)
        distances["north"].append(height - y2)
        distances["west"].append(x1)
        distances["east"].append(width - x2)
    if not master["pins"]:
        return None
    return min(distances, key=lambda side: sum(distances[side]) / len(distances[side]))


def wire_boxes(text):
    """Segments and vias of DEF routing text as (layer or via, box)."""
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        statement = statement.split(";")[0]
        match = re.match(r"\s*(\S+)\s+(\d+)?(.*)", statement, re.S)
        if not match:
            continue
        layer, width, rest = match.group(1), int(match.group(2) or 0), match.group(3)
        points = []
        via = None
        for item in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|(\b[A-Za-z]\w*\b)", rest):
            if item.group(3):
                if item.group(3) not in ("SHAPE", "STRIPE", "RING", "FOLLOWPIN", "COREWIRE",
                                         "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING",
                                         "MASK", "RECT", "VIRTUAL", "STYLE", "USE", "POWER",
                                         "GROUND", "SIGNAL", "CLOCK", "FIXED", "SPECIAL"):
                    via = item.group(3)
                continue
            x = points[-1][0] if item.group(1) == "*" else int(item.group(1))
            y = points[-1][1] if item.group(2) == "*" else int(item.group(2))
            points.append((x, y))
        half = width // 2
        for start, end in zip(points, points[1:]):
            yield layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                          max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        if via and points:
            x, y = points[-1]
            yield via, (x, y, x + 1, y + 1)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "levels",
                                                           os.environ.get("LEVEL", "zuera") + ".tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sram = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(args.platform, "lef", name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(sram, settings[key] + ".lef") for key in ("counter_macro", "list_macro")]
    masters, tech_vias = read_lef(lefs)
    layout = read_def(args.def_file)
    units = layout["units"]
    report = Report()

    # core and die
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + round(3.78 * units))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    die = layout["die"]
    components = layout["components"]
    report.check("placed", layout["unplaced"] == 0, f"{layout['unplaced']} unplaced components")

    # utilization
    cell_area = 0.0
    macro_area = 0.0
    for name, (master_name, x, y, orient) in components.items():
        master = masters.get(master_name)
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)", master_name):
            cell_area += area
        elif master["class"] == "BLOCK":
            macro_area += area
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["core_utilization"])
    report.check("utilization", target - 0.02 <= utilization <= target + 0.08,
                 f"{100 * utilization:.1f}% placed (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                 f"sized at {100 * target:.0f}%")
    aspect = core_height / core_width
    fixed = (float(settings["core_width"]), float(settings["core_height"]),
             float(settings["die_width"]), float(settings["die_height"]))
    measured = (core_width, core_height, (die[2] - die[0]) / units, (die[3] - die[1]) / units)
    report.check("outline", 1.4 <= aspect <= float(settings["core_aspect_max"])
                 and all(abs(a - b) < 0.005 for a, b in zip(fixed, measured)),
                 f"core {core_width:.2f} x {core_height:.2f} um, die {measured[2]:.0f} x {measured[3]:.0f} um, "
                 f"height over width {aspect:.3f}, fixed {fixed[0]:.2f} x {fixed[1]:.2f} in {fixed[2]:.0f} x {fixed[3]:.0f}")

    # keep-out
    side = float(settings["keepout_fraction"]) * core_width
    keepout = (core[2] - round(side * units), core[3] - round(side * units), core[2], core[3])
    slack = round(1.0 * units)
    placement = [box for layer, box in layout["blockages"] if layer == "PLACEMENT" and covers(box, keepout, slack)]
    report.check("keepout blockage", bool(placement), f"placement blockage over the {side:.1f} um square")
    blocked = {layer for layer, box in layout["blockages"] if covers(box, keepout, slack)}
    missing = [layer for layer in LOWER_LAYERS if layer not in blocked]
    report.check("keepout layers", not missing, "routing blockages on Metal1 to Metal5"
                 + (f", missing {' '.join(missing)}" if missing else ""))
    # the flow snaps the side to the site width, so edges get a micron of slack
    inner = (keepout[0] + slack, keepout[1] + slack, keepout[2] - slack, keepout[3] - slack)
    inside = [name for name, (master_name, x, y, orient) in components.items()
              if master_name in masters and masters[master_name]["class"] in ("CORE", "BLOCK")
              and overlaps(placed_box(masters[master_name], x, y, orient, units), inner)]
    report.check("keepout cells", not inside, f"{len(inside)} cells or macros inside"
                 + (f", such as {inside[0]}" if inside else ""))
    via_layers = dict(tech_vias)
    via_layers.update(layout["def_vias"])
    intruders = []
    routing = [layout["special"]] + [net["wiring"] for net in layout["nets"].values()]
    for text in routing:
        for layer, box in wire_boxes(text):
            layers = via_layers.get(layer, {layer})
            if layers & set(LOWER_LAYERS) and overlaps(box, inner):
                intruders.append((layer, box))
    intruders += [(layer, box) for layer, box in layout["fills"] if layer in LOWER_LAYERS and overlaps(box, inner)]
    report.check("keepout shapes", not intruders, f"{len(intruders)} shapes on Metal1 to Metal5 inside"
                 + (f", such as {intruders[0][0]} at {intruders[0][1][:2]}" if intruders else ""))

    # pads
    wrong = []
    pad_count = 0
    for name, (master_name, x, y, orient) in components.items():
        match = re.match(r"u_pad_([nesw])_", name)
        if not match or masters.get(master_name, {}).get("class") != "PAD":
            continue
        pad_count += 1
        width, height = (round(v * units) for v in masters[master_name]["size"])
        centre_x = x + (height if orient in UPRIGHT else width) / 2
        centre_y = y + (width if orient in UPRIGHT else height) / 2
        distance = {"w": centre_x - die[0], "e": die[2] - centre_x,
                    "s": centre_y - die[1], "n": die[3] - centre_y}
        if min(distance, key=distance.get) != match.group(1):
            wrong.append(name)
    report.check("pads", pad_count == 64 and not wrong,
                 f"{pad_count} pads, {len(wrong)} off their side" + (f", such as {wrong[0]}" if wrong else ""))

    # macros
    pairs = {}
    for name, (master_name, x, y, orient) in components.items():
        master = masters.get(master_name)
        if not master or master["class"] != "BLOCK":
            continue
        lane = re.search(r"lane\D*(\d+)", name)
        key = f"lane {lane.group(1)}" if lane else "lists"
        box = placed_box(master, x, y, orient, units)
        facing = TURN[orient][pin_edge(master)]
        pairs.setdefault(key, []).append((name, orient, box, facing))
    faults = []
    for key, members in sorted(pairs.items()):
        if len(members) != 2:
            faults.append(f"{key} has {len(members)} macros")
            continue
        west, east = sorted(members, key=lambda m: m[2][0])
        for name, orient, box, facing in members:
            if orient not in UPRIGHT:
                faults.append(f"{name} lies flat ({orient})")
        if west[3] != "east" or east[3] != "west":
            faults.append(f"{key} pins face {west[3]} and {east[3]}, not each other")
        if west[2][2] > east[2][0]:
            faults.append(f"{key} macros overlap")
    lanes = sum(1 for key in pairs if key.startswith("lane "))
    report.check("macros", lanes in (2, 4) and len(pairs) == lanes + 1 and not faults,
                 f"{sum(len(m) for m in pairs.values())} macros in {len(pairs)} pairs"
                 + (f"; {faults[0]}" if faults else ", upright, pins facing their logic"))

    # scan chains
    scan_flops = {name for name, (master_name, *_rest) in components.items()
                  if master_name.startswith("sg13g2_sdfrbp")}
    plain = [name for name, (master_name, *_rest) in components.items()
             if re.match(r"sg13g2_dfrbp", master_name)]
    # timing repair may put buffers or inverter pairs on a scan hop
    buffers = {name: "X" for name, (master_name, *_rest) in components.items()
               if re.match(r"sg13g2_(buf|dlygate)", master_name)}
    buffers |= {name: "Y" for name, (master_name, *_rest) in components.items()
                if re.match(r"sg13g2_inv_", master_name)}
    net_of = {}
    for net_name, net in layout["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = net_name

    def loads(net_name, wanted):
        found = []
        for inst, pin in layout["nets"][net_name]["pins"]:
            if inst in buffers and pin == "A":
                found += loads(net_of[(inst, buffers[inst])], wanted)
            elif (inst, pin) in wanted or (pin in wanted and inst in scan_flops):
                found.append((inst, pin))
        return found

    tails = {(name, "B") for name in components if re.match(r"u_scan_tail_?\[?\d+\]?\.u_and$", name)}
    heads = [net_of[(name, "p2c")] for name in components
             if re.match(r"u_pad_n_scan_in_\d+", name) and (name, "p2c") in net_of]
    lengths = []
    chained = set()
    chain_faults = []
    sync_pattern = settings.get("scan_sync_pattern", "*stage1*")
    for head in sorted(heads):
        length = 0
        net_name = head
        last = None
        while True:
            step = loads(net_name, {"SCD"} | tails)
            flops = [(inst, pin) for inst, pin in step if pin == "SCD"]
            ends = [(inst, pin) for inst, pin in step if (inst, pin) in tails]
            if len(flops) == 1 and flops[0][0] not in chained:
                last = flops[0][0]
                chained.add(last)
                length += 1
                net_name = net_of.get((last, "Q"))
                if net_name is None:
                    chain_faults.append(f"{last} drives nothing")
                    break
            elif ends and not flops:
                break
            else:
                chain_faults.append(f"chain from {head} breaks after {length} flops")
                break
        if last and fnmatch.fnmatch(last.replace("\\", ""), sync_pattern):
            chain_faults.append(f"chain from {head} ends on synchronizer stage {last}")
        lengths.append(length)
    chains = int(settings["scan_chains"])
    loose = len(scan_flops - chained)
    balanced = len(lengths) == chains and lengths and max(lengths) - min(lengths) <= 1
    report.check("scan chains", balanced and not loose and not plain and not chain_faults,
                 f"lengths {lengths}, {loose} scan flops outside, {len(plain)} plain flops"
                 + (f"; {chain_faults[0]}" if chain_faults else ""))

    # routing layers
    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    low, high = settings["signal_layer_min"], settings["signal_layer_max"]
    in_range = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and layer_order.index(low) <= layer_order.index(high)
    high_wires = 0
    for net in layout["nets"].values():
        for layer, box in wire_boxes(net["wiring"]):
            layers = via_layers.get(layer, {layer})
            if layers & {"TopMetal1", "TopMetal2"}:
                high_wires += 1
    keepout_layers = settings["keepout_layers"].split()
    report.check("routing layers", in_range and high_wires == 0 and keepout_layers == LOWER_LAYERS,
                 f"signals on {low} to {high}, {high_wires} signal shapes above Metal5")

    print(f"{'FAIL' if report.failures else 'PASS'}  floorplan check, {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
