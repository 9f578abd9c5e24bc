#!/usr/bin/env python3
# ===========================================================================
# power_report.py  Power per group, unit and supply at each corner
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
    ("merger", r"u_core\.u_merger\."),
    ("list store", r"u_core\.(u_list_store|u_list_root_gate)\."),
    ("streamer", r"u_core\.u_streamer\."),
    ("BIST", r"u_core\.u_mbist\."),
    ("link", r"u_core\.(u_link_rx|u_link_tx|u_record_fifo|u_entry_fifo|u_link_snapshot|u_link_ready_sync"
             r"|u_lnk_clock_mux)\."),
    ("regs", r"u_core\.(u_spi_slave|u_regs|u_spi_clock_mux)\."),
    ("resets", r"u_core\.\w*reset\."),
    ("scan outputs", r"u_scan_tail_\d+\."),
]
TRUNK = "clock trunk"
PADS = "pad drivers"
WORKLOADS = ["full", "x4", "idle"]
GROUPS = [("clock", "clock tree"), ("gate", "clock gates"), ("register", "registers"), ("logic", "other logic")]
KINDS = {"none", "pad", "macro", "gate", "clock", "register", "logic"}
NO_VIEW = re.compile(r"sg13g2_(Corner|Filler\d+)$|bondpad_")


class TableError(Exception):
    pass


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

def unit_of_name(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def attribute(instances, loads, drivers, kinds):
    """Gives each gate the unit of the named cells it feeds, else of those that feed it.

    A cell of the clock tree takes a unit only when every sink below it
    belongs to that unit. Cells that serve several units form the trunk.
    The memories' pins are not in the cell models, so a buffer that clocks
    a memory alone takes the unit of the port gate above it.
    """
    units = {name: unit_of_name(name) for name in instances}
    for name in instances:
        if kinds.get(name) == "pad":
            units[name] = PADS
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
        if units[name] is None and kinds.get(name) != "clock":
            result[name] = search(name, forward) or search(name, backward) or "unattributed"

    sinks = {}

    def clock_sinks(name):
        if name in sinks:
            return sinks[name]
        sinks[name] = set()
        found = set()
        for load in forward(name):
            if load.startswith("="):
                continue
            if kinds.get(load) == "clock" and units[load] is None:
                found |= clock_sinks(load)
            else:
                found.add(result.get(load) or "unattributed")
        sinks[name] = found
        return found

    for name in instances:
        if units[name] is None and kinds.get(name) == "clock":
            below = clock_sinks(name)
            if not below:
                result[name] = search(name, backward) or "unattributed"
            else:
                result[name] = next(iter(below)) if len(below) == 1 else TRUNK
    return result


# ---------------------------------------------------------------------------
# Power tables
# ---------------------------------------------------------------------------

def read_table(path, supply):
    rows = {}
    header = {}
    with open(path) as table:
        for line in table:
            if line.startswith("# "):
                key, _, value = line[2:].strip().partition(" ")
                header[key] = value
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "instance":
                continue
            if len(fields) != 7 or fields[2] not in KINDS:
                raise TableError(f"{path}: unparsed line: {line.strip()}")
            try:
                figures = [float(field) for field in fields[3:]]
            except ValueError:
                raise TableError(f"{path}: unparsed line: {line.strip()}")
            rows[fields[0]] = (fields[1], fields[2], *figures)
    for key in ("parasitics", "supply", "libraries"):
        if key not in header:
            raise TableError(f"{path}: no '# {key}' line")
    if header["supply"] != supply:
        raise TableError(f"{path}: supply {header['supply']}, expected {supply}")
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows, header


def summarise(rows, io_rows, units):
    sums = collections.defaultdict(float)
    by_unit = collections.defaultdict(float)
    for name, (master, kind, internal, switching, leakage, total) in rows.items():
        if kind == "macro":
            sums["srams"] += total
        elif kind == "pad":
            sums["pads"] += total
        elif kind != "none":
            sums[kind] += internal + switching
            sums["leakage"] += leakage
            sums["cells"] += total
            by_unit[units.get(name, "unattributed")] += total
    sums["chip"] = sums["cells"] + sums["srams"] + sums["pads"]
    sums["io supply"] = sum(row[5] for row in io_rows.values())
    sums["core supply"] = sums["chip"] - sums["io supply"]
    return sums, by_unit


def check_views(path, rows, macros):
    """Fails on a cell that was counted as nothing or a memory that lost its view."""
    for name, (master, kind, *_) in rows.items():
        if kind == "none" and not NO_VIEW.match(master):
            raise TableError(f"{path}: {name} ({master}) has no Liberty view")
        if (master in macros) != (kind == "macro"):
            raise TableError(f"{path}: {name} ({master}) is counted as {kind}")


def load_corner(name, paths, io_supply, instances, macros):
    tables = {}
    for workload, path in zip(WORKLOADS, paths):
        rows, header = read_table(path, "all")
        check_views(path, rows, macros)
        io_path = re.sub(r"\.tsv$", ".io.tsv", path)
        io_rows, io_header = read_table(io_path, io_supply)
        missing = [row for row in rows if row not in instances]
        if missing:
            raise TableError(f"{path}: {len(missing)} instances not in the netlist, such as {missing[0]}")
        pads = {row for row, values in rows.items() if values[1] == "pad"}
        if set(io_rows) != pads:
            raise TableError(f"{io_path}: holds {len(io_rows)} pads, {path} holds {len(pads)}")
        tables[workload] = (rows, io_rows, header)
    counts = {workload: len(table[0]) for workload, table in tables.items()}
    if len(set(counts.values())) != 1:
        raise TableError(f"{name} corner: the workloads hold different instance counts {counts}")
    libraries = {table[2]["libraries"] for table in tables.values()}
    if len(libraries) != 1:
        raise TableError(f"{name} corner: the workloads were read with different libraries")
    return tables


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def percent(part, whole):
    return 100.0 * part / whole if whole > 0.0 else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "FULL", "X4", "IDLE"),
                        help="a corner and its three tables; each table's pad figures at the I/O supply are "
                             "read from the same name ending in .io.tsv")
    parser.add_argument("--io-supply", default="iovdd")
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--x4-limit", type=float, default=0.45)
    parser.add_argument("--watch", type=float, default=0.01,
                        help="an x4 ratio this close to its limit lists the units that carry it")
    parser.add_argument("--summary", help="tab-separated figures of every corner and workload")
    args = parser.parse_args()

    try:
        directions = read_directions(args.cells)
        instances, aliases = read_netlist(args.netlist, "zuera")
        loads, drivers = connectivity(instances, aliases, directions)
        corners = {}
        for name, *paths in args.corner:
            corners[name] = load_corner(name, paths, args.io_supply, instances, set(args.macros))
        kinds = {row: values[1] for row, values in next(iter(corners.values()))["full"][0].items()}
        units = attribute(instances, loads, drivers, kinds)
    except (NetlistError, OSError, TableError) as error:
        print(f"POWER FAIL  {error}")
        return 1

    unit_names = [unit for unit, _ in UNITS] + [PADS, TRUNK, "unattributed"]
    results = {}
    failed = []
    summary = []
    for corner, tables in corners.items():
        header = tables["full"][2]
        sums = {}
        by_unit = {}
        for workload in WORKLOADS:
            rows, io_rows, _ = tables[workload]
            sums[workload], by_unit[workload] = summarise(rows, io_rows, units)
        if sums["full"]["cells"] <= 0.0:
            print(f"POWER FAIL  {corner} corner: full-load power is zero, so the activity did not reach the netlist")
            return 1
        extracted = all(table[2]["parasitics"] == "extracted" for table in tables.values())
        mark = "" if extracted else " (estimate)"

        print(f"Power at the {corner} corner in mW, {header['parasitics']} parasitics{mark}")
        print(f"Libraries: {header['libraries']}")
        print("The SRAMs' Liberty gives a fixed energy per access and pin and one leakage figure, so their power "
              "and the totals that hold it are estimates.")
        print()
        print(f"{'group':<24}" + "".join(f"{workload:>10}" for workload in WORKLOADS))
        lines = [(label, kind) for kind, label in GROUPS] + [
            ("leakage", "leakage"), ("standard cells", "cells"), ("SRAMs (estimate)", "srams"),
            ("pads", "pads"), ("chip (estimate)", "chip"), ("core supply (estimate)", "core supply"),
            (f"I/O supply ({args.io_supply})", "io supply")]
        for label, key in lines:
            print(f"{label:<24}" + "".join(f"{sums[workload][key] * 1e3:10.3f}" for workload in WORKLOADS))
            summary.extend((corner, workload, key, sums[workload][key] * 1e3) for workload in WORKLOADS)
        print()

        print(f"{'unit':<24}" + "".join(f"{workload:>10}" for workload in WORKLOADS) + f"{'x4/full':>10}{'x4 share':>10}")
        for unit in unit_names:
            values = [by_unit[workload].get(unit, 0.0) * 1e3 for workload in WORKLOADS]
            if max(values) < 0.0005:
                continue
            share = percent(values[1], sums["x4"]["cells"] * 1e3)
            print(f"{unit:<24}" + "".join(f"{value:10.3f}" for value in values)
                  + f"{percent(values[1], values[0]):9.1f}%{share:9.1f}%")
            summary.extend((corner, workload, f"unit {unit}", value) for workload, value in zip(WORKLOADS, values))
        print()

        idle = sums["idle"]["cells"] / sums["full"]["cells"]
        x4 = sums["x4"]["cells"] / sums["full"]["cells"]
        results[corner] = (idle, x4, mark)
        summary.extend([(corner, "idle/full", "ratio", 100 * idle), (corner, "x4/full", "ratio", 100 * x4)])
        if idle > args.idle_limit:
            failed.append(f"idle at the {corner} corner")
        if x4 > args.x4_limit:
            failed.append(f"x4 at the {corner} corner")
        if args.x4_limit - x4 <= args.watch:
            carriers = sorted(by_unit["x4"].items(), key=lambda item: -item[1])[:4]
            print(f"x4 within {100 * args.watch:.1f} point of its limit at the {corner} corner; it is carried by "
                  + ", ".join(f"{unit} {value * 1e3:.3f} mW" for unit, value in carriers))
            print()

    print("Standard-cell power against the limits")
    print(f"{'corner':<10}{'idle/full':>11}{'limit':>9}{'x4/full':>10}{'limit':>9}{'x4 margin':>14}")
    for corner, (idle, x4, mark) in results.items():
        print(f"{corner:<10}{100 * idle:10.1f}%{100 * args.idle_limit:8.1f}%{100 * x4:9.1f}%{100 * args.x4_limit:8.1f}%"
              f"{100 * (args.x4_limit - x4):7.1f} points{mark}")

    if args.summary:
        with open(args.summary, "w") as out:
            out.write("corner\tworkload\tfigure\tvalue\n")
            for corner, workload, figure, value in summary:
                out.write(f"{corner}\t{workload}\t{figure}\t{value:.4f}\n")

    if failed:
        print(f"POWER FAIL  over the limit: {', '.join(failed)}")
        return 1
    print(f"POWER PASS  idle and x4 within their limits at the {' and '.join(results)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
