#!/usr/bin/env python3
# ===========================================================================
# clock_power.py  Clock power by tree part, workload and corner
# ===========================================================================

import argparse
import collections
import csv
import re
import sys

WORKLOADS = ["full", "x4", "idle"]
RUN_OF = {"full": "workload", "x4": "x4", "idle": "idle"}
COLUMNS = ["clock", "part", "root", "instance", "master", "kind", "x_um", "y_um", "depth", "fanout",
           "wire_um", "wire_ff", "pin_ff", "internal_mw", "switching_mw", "wire_mw", "pin_mw"]
NUMBERS = COLUMNS[6:]
PARTS = [
    ("core_clk", "trunk", "core_clk trunk, pad to the root gates"),
    ("core_clk", "free", "core_clk free-running branches"),
    ("core_clk", "root_gate", "core_clk root gates"),
    ("core_clk", "root_tree", "core_clk trees below the root gates"),
    ("core_clk", "leaf", "core_clk leaf gates and below"),
    ("lnk_in_clk", "trunk", "lnk_in_clk trunk, pad to the gates"),
    ("lnk_in_clk", "free", "lnk_in_clk free-running branches"),
    ("lnk_in_clk", "root_gate", "lnk_in_clk root gates"),
    ("lnk_in_clk", "root_tree", "lnk_in_clk trees below the root gates"),
    ("lnk_in_clk", "leaf", "lnk_in_clk leaf gates and below"),
    ("lnk_in_clk", "output_clock", "lnk_out_clk, gate to the output pad"),
    ("spi_sclk", "free", "spi_sclk tree"),
]
SINK_KINDS = {"register", "macro", "out_pad"}
NODE_KINDS = {"pad", "buffer", "gate", "mux"}


class TableError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    if not lines:
        raise TableError(f"{path}: no header")
    reader = csv.DictReader(lines, delimiter="\t")
    if reader.fieldnames != COLUMNS:
        raise TableError(f"{path}: columns {reader.fieldnames} are not {COLUMNS}")
    for number, row in enumerate(reader, start=2):
        if None in row or any(value is None for value in row.values()):
            raise TableError(f"{path}: line {number} has {len(row)} fields")
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
        except ValueError as error:
            raise TableError(f"{path}: line {number}: {error}")
        if row["kind"] not in SINK_KINDS | NODE_KINDS:
            raise TableError(f"{path}: line {number}: kind {row['kind']}")
        if (row["clock"], row["part"]) not in {(clock, part) for clock, part, _ in PARTS}:
            raise TableError(f"{path}: line {number}: part {row['clock']} {row['part']}")
        rows.append(row)
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def part_sums(rows):
    """Wire, pin and cell power of the tree's cells, and the registers they clock.

    The input pad's output net is booked to the pads, as the power check
    does, so the pad row counts only in the wire length.
    """
    sums = collections.defaultdict(collections.Counter)
    for row in rows:
        key = (row["clock"], row["part"])
        if row["kind"] in SINK_KINDS:
            if row["kind"] == "register":
                sums[key]["registers"] += 1
                sums[key]["register_mw"] += row["internal_mw"]
            continue
        sums[key]["wire_um"] += row["wire_um"]
        if row["kind"] == "pad":
            continue
        sums[key]["cells"] += 1
        sums[key]["wire_mw"] += row["wire_mw"]
        sums[key]["pin_mw"] += row["pin_mw"]
        sums[key]["cell_mw"] += row["internal_mw"]
    return sums


def same_tree(tables):
    names = None
    for (workload, corner), rows in tables.items():
        found = sorted((row["instance"], row["part"]) for row in rows)
        if names is None:
            names = found
        elif found != names:
            raise TableError(f"{workload} {corner}: another tree than the first table's")


def report(tables, corners):
    lines = []
    for corner in corners:
        sums = {workload: part_sums(tables[(workload, corner)]) for workload in WORKLOADS}
        lines.append(f"Clock power at the {corner} corner in mW: wire, pin and cell-internal power of the tree's "
                     f"cells, and the internal power of the registers they clock")
        lines.append("")
        header = f"{'part':<40}{'cells':>6}{'mm':>7}{'regs':>6}"
        for workload in WORKLOADS:
            header += f" | {workload:<5}{'wire':>7}{'pin':>7}{'cell':>7}{'sum':>7}{'regs':>7}"
        lines.append(header)
        totals = {workload: collections.Counter() for workload in WORKLOADS}
        for clock, part, label in PARTS:
            first = sums["full"][(clock, part)]
            line = f"{label:<40}{int(first['cells']):>6}{first['wire_um'] / 1000:>7.2f}{int(first['registers']):>6}"
            for workload in WORKLOADS:
                value = sums[workload][(clock, part)]
                tree = value["wire_mw"] + value["pin_mw"] + value["cell_mw"]
                line += (f" | {'':<5}{value['wire_mw']:>7.3f}{value['pin_mw']:>7.3f}{value['cell_mw']:>7.3f}"
                         f"{tree:>7.3f}{value['register_mw']:>7.3f}")
                for key in ("wire_mw", "pin_mw", "cell_mw", "register_mw"):
                    totals[workload][key] += value[key]
            lines.append(line)
        line = f"{'all clock trees':<40}{'':>6}{'':>7}{'':>6}"
        for workload in WORKLOADS:
            value = totals[workload]
            tree = value["wire_mw"] + value["pin_mw"] + value["cell_mw"]
            line += (f" | {'':<5}{value['wire_mw']:>7.3f}{value['pin_mw']:>7.3f}{value['cell_mw']:>7.3f}"
                     f"{tree:>7.3f}{value['register_mw']:>7.3f}")
        lines.append(line)
        lines.append("")

    # trunk and free branches, cell by cell, at the slow corner's full load
    corner = corners[-1]
    rows = tables[("full", corner)]
    for clock in ("core_clk", "lnk_in_clk"):
        nodes = [row for row in rows if row["clock"] == clock and row["part"] in ("trunk", "free", "output_clock")
                 and row["kind"] in NODE_KINDS]
        if not nodes:
            continue
        sizes = collections.Counter(row["master"] for row in nodes if row["kind"] == "buffer")
        depth = max(int(row["depth"]) for row in nodes)
        gates = [row for row in rows if row["clock"] == clock and row["part"] == "root_gate"]
        free = [row for row in rows if row["clock"] == clock and row["part"] == "free" and row["kind"] == "register"]
        lines.append(f"{clock} above its gates ({corner}, full load): {len(nodes)} cells to depth {depth}, "
                     f"{sum(row['wire_um'] for row in nodes) / 1000:.2f} mm of wire, buffers "
                     + ", ".join(f"{count} {master}" for master, count in sorted(sizes.items()))
                     + f"; {len(gates)} root gates, {len(free)} free-running registers")
        lines.append(f"  {'cell':<52}{'master':<16}{'part':<13}{'depth':>5}{'fanout':>7}{'x':>8}{'y':>8}"
                     f"{'wire um':>9}{'mW':>8}")
        for row in sorted(nodes, key=lambda row: (row["depth"], row["instance"])):
            power = row["wire_mw"] + row["pin_mw"] + row["internal_mw"]
            if row["kind"] == "pad":
                power = 0.0
            lines.append(f"  {row['instance']:<52}{row['master']:<16}{row['part']:<13}{int(row['depth']):>5}"
                         f"{int(row['fanout']):>7}{row['x_um']:>8.0f}{row['y_um']:>8.0f}{row['wire_um']:>9.0f}"
                         f"{power:>8.4f}")
        lines.append("")

    # each root gate's tree in full load
    lines.append(f"Trees of the root gates in full load ({corner}), mW: gate, tree to the leaf gates, "
                 f"leaf gates and below, and the registers' internal power")
    lines.append(f"  {'root gate':<52}{'regs':>6}{'cells':>6}{'mm':>7}{'gate':>8}{'tree':>8}{'leaf':>8}{'regs':>8}")
    roots = collections.defaultdict(collections.Counter)
    for row in rows:
        if not row["root"]:
            continue
        value = roots[(row["clock"], row["root"])]
        if row["kind"] == "register":
            value["registers"] += 1
            value["register_mw"] += row["internal_mw"]
            continue
        if row["kind"] in SINK_KINDS:
            continue
        power = row["wire_mw"] + row["pin_mw"] + row["internal_mw"]
        value["cells"] += 1
        value["wire_um"] += row["wire_um"]
        value[row["part"]] += power
    for (clock, root), value in sorted(roots.items()):
        name = re.sub(r"^u_core\.", "", root)
        name = re.sub(r"\.u_icg$", "", name)
        lines.append(f"  {name:<52}{int(value['registers']):>6}{int(value['cells']):>6}{value['wire_um'] / 1000:>7.2f}"
                     f"{value['root_gate']:>8.3f}{value['root_tree']:>8.3f}{value['leaf']:>8.3f}"
                     f"{value['register_mw']:>8.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("CORNER", "FULL", "X4", "IDLE"), help="a corner and its three tables")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    tables = {}
    corners = []
    try:
        for corner, *paths in args.corner:
            corners.append(corner)
            for workload, path in zip(WORKLOADS, paths):
                tables[(workload, corner)] = read_table(path)
        same_tree(tables)
        lines = report(tables, corners)
    except (OSError, TableError) as error:
        print(f"clock_power: {error}", file=sys.stderr)
        print("CLOCK POWER FAIL")
        return 1
    text = "\n".join(lines) + "\nCLOCK POWER DONE\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
