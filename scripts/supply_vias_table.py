# ===========================================================================
# supply_vias_table.py  Macro bars with a via, before and after a patch
# ===========================================================================

import argparse
import collections
import csv
import sys

COLUMNS = ["instance", "macro", "pin", "net", "bar", "lef_from_um", "lef_to_um",
           "bar_from_um", "bar_to_um", "via", "strap_overlap_um", "other_cover_um"]


def read(path):
    bars = collections.OrderedDict()
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"supply_vias_table: cannot read {path}: {error}")
    if not rows or rows[0] != COLUMNS:
        sys.exit(f"supply_vias_table: {path} does not start with the expected header")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            sys.exit(f"supply_vias_table: {path} line {number} has {len(row)} fields")
        entry = dict(zip(COLUMNS, row))
        try:
            entry["via"] = int(entry["via"])
            for name in ("lef_from_um", "lef_to_um", "strap_overlap_um", "other_cover_um"):
                entry[name] = float(entry[name])
        except ValueError:
            sys.exit(f"supply_vias_table: {path} line {number} cannot be read: {row}")
        if entry["via"] not in (0, 1):
            sys.exit(f"supply_vias_table: {path} line {number} has via {entry['via']}")
        bars[(entry["instance"], entry["pin"], entry["bar"])] = entry
    if not bars:
        sys.exit(f"supply_vias_table: {path} holds no bar")
    return bars


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
options = parser.parse_args()

before = read(options.before)
after = read(options.after)
if set(before) != set(after):
    sys.exit("supply_vias_table: the two tables hold different bars")

# Counts per instance and pin
totals = collections.OrderedDict()
for key, entry in after.items():
    group = totals.setdefault((entry["instance"], entry["macro"], entry["pin"]), [0, 0, 0])
    group[0] += 1
    group[1] += before[key]["via"]
    group[2] += entry["via"]

print("Bars with a via, before and after")
print(f"{'instance':58s} {'pin':10s} {'bars':>5s} {'before':>7s} {'after':>6s}")
for (instance, macro, pin), (bars, first, last) in totals.items():
    print(f"{instance:58s} {pin:10s} {bars:5d} {first:7d} {last:6d}")

# Bars left without a via, by their place in the macro's own frame
print()
print("Bars without a via after the patch (LEF position across the bar, um)")
print(f"{'instance':58s} {'pin':10s} {'from':>9s} {'to':>9s} {'own strap':>10s} {'other net':>10s}")
for entry in after.values():
    if entry["via"]:
        continue
    print(f"{entry['instance']:58s} {entry['pin']:10s} {entry['lef_from_um']:9.3f} {entry['lef_to_um']:9.3f} "
          f"{entry['strap_overlap_um']:10.3f} {entry['other_cover_um']:10.3f}")

# A bar that had a via must keep it.
lost = [key for key in after if before[key]["via"] and not after[key]["via"]]
for instance, pin, bar in lost:
    print(f"supply_vias_table: {instance}/{pin} bar {bar} lost its via")
print()
if lost:
    print("SUPPLY VIA TABLE FAIL")
    sys.exit(1)
print("SUPPLY VIA TABLE PASS")
