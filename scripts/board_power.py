#!/usr/bin/env python3
# ===========================================================================
# board_power.py  Board supplies per workload against the release targets
# ===========================================================================

import argparse
import re
import sys

from netlist import NetlistError, read_netlist
from power_report import TableError, check_views, read_table, summarise

WORKLOADS = ["full", "x4", "idle", "stream"]
SETTINGS = ["clear", "set"]


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def supply_volts(path, io_supply):
    volts = {}
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.eE+-]+)\s*\)", line)
            if match:
                volts[match.group(1)] = float(match.group(2))
    if "vdd" not in volts or io_supply not in volts:
        raise TableError(f"{path}: no voltage_map for vdd and {io_supply}")
    return volts["vdd"], volts[io_supply]


def run_label(label):
    workload, _, setting = label.partition("/")
    if workload not in WORKLOADS or setting not in SETTINGS:
        raise TableError(f"run {label}: expected WORKLOAD/SETTING with WORKLOAD one of {', '.join(WORKLOADS)} "
                         f"and SETTING clear or set")
    return workload, setting


def load_run(path, io_supply, instances, macros, volts):
    """Supplies of one run at one corner, in mW and mA."""
    rows, header = read_table(path, "all")
    check_views(path, rows, macros)
    io_path = re.sub(r"\.tsv$", ".io.tsv", path)
    io_rows, _ = read_table(io_path, io_supply)
    if header["parasitics"] != "extracted":
        raise TableError(f"{path}: {header['parasitics']} parasitics, the board figures need the extracted wires")
    names = set(rows)
    if names != set(instances):
        missing = sorted(set(instances) - names) or sorted(names - set(instances))
        raise TableError(f"{path}: instances differ from the netlist ({len(names)} against {len(instances)}), "
                         f"such as {missing[0]}")
    pads = {name for name, values in rows.items() if values[1] == "pad"}
    if set(io_rows) != pads:
        raise TableError(f"{io_path}: holds {len(io_rows)} pads, {path} holds {len(pads)}")
    sums, _ = summarise(rows, io_rows, {})
    vdd_volts, io_volts = volts
    core = sums["core supply"] * 1e3
    io = sums["io supply"] * 1e3
    return {
        "cells": sums["cells"] * 1e3,
        "vdd mW": core,
        "vdd mA": core / vdd_volts,
        "iovdd mW": io,
        "iovdd mA": io / io_volts,
        "total mW": core + io,
        "libraries": header["libraries"],
    }


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

BOARD_COLUMNS = [("vdd mW", "VDD (mW)", 3), ("vdd mA", "VDD (mA)", 2), ("iovdd mW", "IOVDD (mW)", 3),
                 ("iovdd mA", "IOVDD (mA)", 2), ("total mW", "Total (mW)", 3), ("cells", "Cells (mW)", 3)]
COMPARED = ["vdd mW", "iovdd mW", "total mW"]
SHOWN = COMPARED + ["cells"]


def print_board(runs, corners):
    print(f"{'Workload':<10}{'Bit':<7}{'Corner':<9}" + "".join(f"{title:>12}" for _, title, _ in BOARD_COLUMNS))
    for corner in corners:
        for setting in SETTINGS:
            for workload in WORKLOADS:
                figures = runs.get((workload, setting, corner))
                if figures is None:
                    continue
                print(f"{workload:<10}{setting:<7}{corner:<9}"
                      + "".join(f"{figures[key]:12.{digits}f}" for key, _, digits in BOARD_COLUMNS))


def write_table(path, runs):
    with open(path, "w") as out:
        out.write("workload\tbit\tcorner\t" + "\t".join(key.replace(" ", "_") for key, _, _ in BOARD_COLUMNS) + "\n")
        for (workload, setting, corner), figures in sorted(runs.items()):
            out.write(f"{workload}\t{setting}\t{corner}\t"
                      + "\t".join(f"{figures[key]:.4f}" for key, _, _ in BOARD_COLUMNS) + "\n")


def deviation(value, reference):
    return (value - reference) / reference if reference > 0.0 else float("inf")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference-netlist", help="netlist of the release the bit-clear runs are held against")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--io-supply", default="iovdd")
    parser.add_argument("--pad-lib", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"),
                        help="the pad Liberty of a corner, whose voltage_map gives the supply voltages")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("WORKLOAD/BIT", "CORNER", "TABLE"),
                        help="a run's instance table; its I/O supply table has the same name ending in .io.tsv")
    parser.add_argument("--reference", nargs=3, action="append", default=[], metavar=("WORKLOAD/BIT", "CORNER", "TABLE"),
                        help="a run of the earlier release on --reference-netlist")
    parser.add_argument("--no-reference", action="store_true",
                        help="the design has no earlier release, so the bit-clear runs are held against nothing")
    parser.add_argument("--same", nargs=4, action="append", default=[], metavar=("WORKLOAD", "CORNER", "TABLE", "OTHER"),
                        help="two tables of the same workload on --netlist that must agree")
    parser.add_argument("--same-tolerance", type=float, default=0.01)
    parser.add_argument("--reference-tolerance", type=float, default=0.02)
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--x4-limit", type=float, default=0.45)
    parser.add_argument("--idle-board-limit", type=float, default=1.0, help="mW of both supplies, idle, typical, bit set")
    parser.add_argument("--x4-io-limit", type=float, default=2.0, help="mW of the I/O supply, x4, typical, bit set")
    parser.add_argument("--table", help="tab-separated board figures")
    args = parser.parse_args()
    if args.no_reference and args.reference:
        parser.error("--no-reference and --reference exclude each other")

    runs = {}
    references = {}
    pairs = []
    try:
        volts = {corner: supply_volts(path, args.io_supply) for corner, path in args.pad_lib}
        instances, _ = read_netlist(args.netlist, "zuera")
        macros = set(args.macros)
        for label, corner, path in args.run:
            if corner not in volts:
                raise TableError(f"run {label}: no --pad-lib for the {corner} corner")
            runs[(*run_label(label), corner)] = load_run(path, args.io_supply, instances, macros, volts[corner])
        if args.reference:
            if not args.reference_netlist:
                raise TableError("--reference needs --reference-netlist")
            reference_instances, _ = read_netlist(args.reference_netlist, "zuera")
            for label, corner, path in args.reference:
                if corner not in volts:
                    raise TableError(f"reference {label}: no --pad-lib for the {corner} corner")
                references[(*run_label(label), corner)] = load_run(path, args.io_supply, reference_instances,
                                                                   macros, volts[corner])
        for workload, corner, path, other in args.same:
            if corner not in volts:
                raise TableError(f"{workload}: no --pad-lib for the {corner} corner")
            pairs.append((workload, corner, load_run(path, args.io_supply, instances, macros, volts[corner]),
                          load_run(other, args.io_supply, instances, macros, volts[corner])))
    except (NetlistError, OSError, TableError) as error:
        print(f"BOARD POWER FAIL  {error}")
        return 1
    corners = [corner for corner, _ in args.pad_lib]
    failed = []

    # two benches on one netlist
    if pairs:
        print(f"Standard cells and I/O supply of two runs of one workload, limit {100 * args.same_tolerance:.1f}%")
        print(f"{'workload':<10}{'corner':<9}{'cells':>10}{'other':>10}{'diff':>9}{'iovdd':>10}{'other':>10}{'diff':>9}")
        for workload, corner, first, second in pairs:
            cells = deviation(first["cells"], second["cells"])
            io = deviation(first["iovdd mW"], second["iovdd mW"])
            print(f"{workload:<10}{corner:<9}{first['cells']:10.3f}{second['cells']:10.3f}{100 * cells:8.2f}%"
                  f"{first['iovdd mW']:10.3f}{second['iovdd mW']:10.3f}{100 * io:8.2f}%")
            if abs(cells) > args.same_tolerance or abs(io) > args.same_tolerance:
                failed.append(f"{workload} at the {corner} corner differs between the two runs")
        print()

    if runs:
        print("Board supplies, mean over each run's window, mW and mA; VDD holds the SRAM estimates")
        print()
        print_board(runs, corners)
        print()
        if args.table:
            write_table(args.table, runs)

    # release targets
    if runs:
        checks = []
        idle = runs.get(("idle", "set", "typical"))
        x4 = runs.get(("x4", "set", "typical"))
        if idle is None or x4 is None:
            failed.append("the typical idle or x4 run with the bit set is missing")
        else:
            checks.append(("idle board power, typical, bit set", idle["total mW"], args.idle_board_limit, "mW"))
            checks.append(("x4 IOVDD, typical, bit set", x4["iovdd mW"], args.x4_io_limit, "mW"))
        for corner in corners:
            for setting in SETTINGS:
                keys = [(workload, setting, corner) for workload in ("full", "x4", "idle")]
                if any(key not in runs for key in keys):
                    failed.append(f"a workload of the {corner} corner with the bit {setting} is missing")
                    continue
                full, x4_run, idle_run = (runs[key] for key in keys)
                checks.append((f"idle/full cells, {corner}, bit {setting}", 100 * idle_run["cells"] / full["cells"],
                               100 * args.idle_limit, "%"))
                checks.append((f"x4/full cells, {corner}, bit {setting}", 100 * x4_run["cells"] / full["cells"],
                               100 * args.x4_limit, "%"))

        if args.reference:
            worst = None
            for corner in corners:
                for workload in ("full", "x4", "idle"):
                    key = (workload, "clear", corner)
                    if key not in runs or key not in references:
                        failed.append(f"{workload} at the {corner} corner with the bit clear has no run or reference")
                        continue
                    for figure in COMPARED:
                        change = deviation(runs[key][figure], references[key][figure])
                        if worst is None or abs(change) > abs(worst[0]):
                            worst = (change, f"{workload} {corner} {figure}")
            if worst is not None:
                print("Bit clear against the earlier release; the board figures are held to the tolerance, "
                      "standard cells are shown")
                print(f"{'Workload':<10}{'Corner':<9}" + "".join(f"{figure:>12}" for figure in SHOWN))
                for corner in corners:
                    for workload in ("full", "x4", "idle"):
                        key = (workload, "clear", corner)
                        if key in runs and key in references:
                            print(f"{workload:<10}{corner:<9}" + "".join(
                                f"{100 * deviation(runs[key][figure], references[key][figure]):+11.2f}%"
                                for figure in SHOWN))
                print()
                checks.append((f"bit clear against the earlier release, worst {worst[1]}", 100 * abs(worst[0]),
                               100 * args.reference_tolerance, "%"))
        elif args.no_reference:
            print("No earlier release: the bit-clear runs are not compared with one")
            print()
        else:
            failed.append("no reference runs of the earlier release")

        print("Targets")
        for what, value, limit, unit in checks:
            verdict = "pass" if value <= limit else "FAIL"
            print(f"{what:<66}{value:9.3f} {unit:<3} limit {limit:7.3f} {unit:<3} {verdict}")
            if value > limit:
                failed.append(what)
        print()

    if failed:
        print(f"BOARD POWER FAIL  {'; '.join(failed)}")
        return 1
    print("BOARD POWER PASS  every target met" if runs else "BOARD POWER PASS  the runs agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
