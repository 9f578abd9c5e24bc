#!/usr/bin/env python3
# ===========================================================================
# power_report.py  Standard-cell power per unit and workload ratios
# ===========================================================================

import argparse
import collections
import re
import sys

from netlist import NetlistError, connectivity, read_directions, read_netlist

UNITS = [
    ("lane 0", r"u_core\.g_lane\[0\]\."),
    ("lane 1", r"u_core\.g_lane\[1\]\."),
    ("lane 2", r"u_core\.g_lane\[2\]\."),
    ("lane 3", r"u_core\.g_lane\[3\]\."),
    ("distributor", r"u_core\.u_distributor\."),
    ("merger, lists", r"u_core\.(u_merger|u_list_store|u_list_root_gate)\."),
    ("streamer", r"u_core\.u_streamer\."),
    ("BIST", r"u_core\.u_mbist\."),
    ("link, FIFOs", r"u_core\.(u_link_rx|u_link_tx|u_record_fifo|u_entry_fifo|u_lnk_clock_mux)\."),
    ("SPI, registers", r"u_core\.(u_spi_slave|u_regs|u_spi_clock_mux)\."),
    ("resets", r"u_core\.\w*reset\."),
    ("scan outputs", r"u_scan_tail_\d+\."),
]
LANES = {"lane 0", "lane 1", "lane 2", "lane 3"}
PAD = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)$|bondpad_")
GROUPS = ["clock tree", "registers", "logic"]


# ---------------------------------------------------------------------------
# Units of the unnamed gates
# ---------------------------------------------------------------------------

def unit_of_name(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def attribute(instances, loads, drivers):
    """Gives each gate the unit of the named cells it feeds, else of those that feed it."""
    units = {name: unit_of_name(name) for name in instances}
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, (name, _) in drivers.items():
        outputs[name].append(net)
    for net, pins in loads.items():
        for name, _ in pins:
            inputs[name].append(net)

    def search(start, step):
        seen = {start}
        frontier = [start]
        while frontier:
            found = collections.Counter()
            following = []
            for name in frontier:
                for neighbour in step(name):
                    if neighbour in seen or neighbour.startswith("="):
                        continue
                    seen.add(neighbour)
                    if units.get(neighbour):
                        found[units[neighbour]] += 1
                    else:
                        following.append(neighbour)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
        return None

    forward = lambda name: [load for net in outputs[name] for load, _ in loads.get(net, [])]
    backward = lambda name: [drivers[net][0] for net in inputs[name] if net in drivers]
    result = dict(units)
    for name in instances:
        if units[name] is None:
            result[name] = search(name, forward) or search(name, backward) or "unattributed"
    return result


# ---------------------------------------------------------------------------
# Power tables
# ---------------------------------------------------------------------------

def read_power(path):
    rows = []
    parasitics = None
    with open(path) as table:
        for line in table:
            if line.startswith("# parasitics"):
                parasitics = line.split()[2]
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "instance":
                continue
            if len(fields) != 8:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            rows.append((fields[0], fields[1], fields[2] == "1", fields[3] == "1", float(fields[7])))
    if parasitics is None or not rows:
        raise ValueError(f"{path}: no parasitics line or no instances")
    return rows, parasitics


def summarise(rows, units, macros):
    table = collections.defaultdict(float)
    excluded = collections.defaultdict(float)
    for name, master, clock, sequential, total in rows:
        if master in macros:
            excluded["macros"] += total
            continue
        if PAD.match(master):
            excluded["pads"] += total
            continue
        group = "clock tree" if clock else "registers" if sequential else "logic"
        table[(units.get(name, "unattributed"), group)] += total
    return table, excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--x4", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--x4-limit", type=float, default=0.45)
    parser.add_argument("--corner", default="typical")
    args = parser.parse_args()

    try:
        directions = read_directions(args.cells)
        instances, aliases = read_netlist(args.netlist, "zuera")
        loads, drivers = connectivity(instances, aliases, directions)
        units = attribute(instances, loads, drivers)
        workloads = {}
        for label, path in (("full", args.full), ("x4", args.x4), ("idle", args.idle)):
            rows, parasitics = read_power(path)
            missing = [row[0] for row in rows if row[0] not in instances]
            if missing:
                raise ValueError(f"{path}: {len(missing)} instances not in the netlist, such as {missing[0]}")
            workloads[label] = summarise(rows, units, set(args.macros)) + (parasitics,)
    except (NetlistError, OSError, ValueError) as error:
        print(f"POWER FAIL  {error}")
        return 1

    estimate = args.corner == "typical" or any(w[2] != "extracted" for w in workloads.values())
    mark = " (estimate)" if estimate else ""
    names = [unit for unit, _ in UNITS] + ["unattributed"]
    print(f"Standard-cell power in mW at the {args.corner} corner, "
          f"{workloads['full'][2]} parasitics{mark}; macros and pads left out")
    print("Clock tree holds the cells with a clock on an output. Before the tree is built the trunk "
          "from a clock pad is switched by the pad, so it is left out with the pads.")
    print()
    header = f"{'unit':<16}" + "".join(f"{group:>12}" for group in GROUPS) + f"{'total':>10}"
    totals = {}
    for label, (table, excluded, _) in workloads.items():
        print(f"{label} load" if label != "x4" else "x4 load")
        print(header)
        for unit in names:
            values = [table.get((unit, group), 0.0) * 1e3 for group in GROUPS]
            if sum(values) == 0.0:
                continue
            print(f"{unit:<16}" + "".join(f"{value:12.3f}" for value in values) + f"{sum(values):10.3f}")
        lanes = sum(value for (unit, _), value in table.items() if unit in LANES) * 1e3
        shared = sum(value for (unit, _), value in table.items() if unit not in LANES) * 1e3
        group_sums = [sum(value for (_, group), value in table.items() if group == g) * 1e3 for g in GROUPS]
        totals[label] = lanes + shared
        print(f"{'all cells':<16}" + "".join(f"{value:12.3f}" for value in group_sums) + f"{totals[label]:10.3f}")
        print(f"lanes {lanes:.3f} mW, shared units {shared:.3f} mW; "
              f"left out: macros {excluded['macros'] * 1e3:.3f} mW, pads {excluded['pads'] * 1e3:.3f} mW")
        print()

    if totals["full"] <= 0.0:
        print("POWER FAIL  full-load power is zero, so the activity did not reach the netlist")
        return 1
    idle = totals["idle"] / totals["full"]
    x4 = totals["x4"] / totals["full"]
    idle_ok = idle <= args.idle_limit
    x4_ok = x4 <= args.x4_limit
    print(f"idle / full  {100 * idle:6.1f}%  limit {100 * args.idle_limit:.0f}%  {'met' if idle_ok else 'missed'}{mark}")
    print(f"x4 / full    {100 * x4:6.1f}%  limit {100 * args.x4_limit:.0f}%  {'met' if x4_ok else 'missed'}{mark}")
    if idle_ok and x4_ok:
        print("POWER PASS  both ratios within their limits")
        return 0
    print("POWER FAIL  a ratio is over its limit")
    return 1


if __name__ == "__main__":
    sys.exit(main())
