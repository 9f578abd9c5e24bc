#!/usr/bin/env python3
# ===========================================================================
# board_power_counted.py  Board supplies with SRAM power from counted accesses
# ===========================================================================

import argparse
import hashlib
import sys

from board_power import SETTINGS, WORKLOADS, load_run, run_label, supply_volts
from netlist import NetlistError, read_netlist
from power_report import TableError, read_table

BOARD_KEYS = ["vdd_mW", "iovdd_mW", "total_mW"]

# The board table is written with four decimals.
ROUNDING_MW = 1e-4


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_board(path):
    board = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["workload", "bit", "corner"] or any(key not in header for key in BOARD_KEYS):
            raise TableError(f"{path}: no header with workload, bit, corner and {', '.join(BOARD_KEYS)}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path}: unparsed line: {line.strip()}")
            try:
                figures = {key: float(fields[header.index(key)]) for key in BOARD_KEYS}
            except ValueError:
                raise TableError(f"{path}: unparsed line: {line.strip()}") from None
            key = tuple(fields[:3])
            if key in board:
                raise TableError(f"{path}: {'/'.join(key)} appears twice")
            board[key] = figures
    if not board:
        raise TableError(f"{path}: no rows")
    return board


def read_counts(path):
    """Counted and analysed mW per corner and instance, from sram_power.py --summary."""
    counts = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["corner", "instance", "master"] or "total_mw" not in header or "analysed_mw" not in header:
            raise TableError(f"{path}: no header of an SRAM power summary")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            try:
                counted = float(fields[header.index("total_mw")])
                analysed = float(fields[header.index("analysed_mw")])
            except (ValueError, IndexError):
                raise TableError(f"{path}: unparsed line, or no analysed figure: {line.strip()}") from None
            counts.setdefault(fields[0], {})[fields[1]] = (counted, analysed)
    if not counts:
        raise TableError(f"{path}: no rows")
    return counts


def digest_of(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_sums(netlist, layout, paths, mixed):
    """Holds each run folder's netlist.sum (netlist, database, parasitics) against the inputs."""
    expected = [netlist, *layout]
    digests = [digest_of(path) for path in expected]
    notes = []
    for path in paths:
        with open(path) as sums:
            recorded = [line.split() for _, line in zip(expected, sums)]
        if len(recorded) != len(expected) or any(len(fields) != 2 for fields in recorded):
            raise TableError(f"{path}: unparsed, expected the sums of netlist, database and parasitics first")
        if recorded[0][0] != digests[0]:
            raise TableError(f"{path}: the runs were made on a netlist of sha256 {recorded[0][0][:12]}, "
                             f"{netlist} is {digests[0][:12]}")
        for (digest, used), given, wanted in zip(recorded[1:], layout, digests[1:]):
            if digest == wanted:
                continue
            message = f"{path}: the runs read {used} (sha256 {digest[:12]}), not {given}"
            if not mixed:
                raise TableError(message)
            notes.append(message)
    return digests[0], notes


# ---------------------------------------------------------------------------
# One run at one corner
# ---------------------------------------------------------------------------

def corrected(label, corner, path, summary, board, context):
    io_supply, instances, macros, volts = context
    key = (*run_label(label), corner)
    if key not in board:
        raise TableError(f"run {label} {corner}: no row in the board table")
    figures = load_run(path, io_supply, instances, macros, volts)

    # the board table must come from this very table
    row = board[key]
    for name, value in (("vdd_mW", figures["vdd mW"]), ("iovdd_mW", figures["iovdd mW"]),
                        ("total_mW", figures["total mW"])):
        if abs(value - row[name]) > ROUNDING_MW:
            raise TableError(f"run {label} {corner}: {name} {value:.4f} from {path}, {row[name]:.4f} in the board "
                             f"table, so the board table was written from other runs")

    rows, _ = read_table(path, "all")
    analysed = {name: values[5] * 1e3 for name, values in rows.items() if values[1] == "macro"}
    counts = summary.get(corner)
    if counts is None:
        raise TableError(f"run {label}: the SRAM count holds no {corner} corner")
    if set(counts) != set(analysed):
        missing = sorted(set(analysed) ^ set(counts))
        raise TableError(f"run {label} {corner}: the SRAM count and {path} hold different macros, such as "
                         f"{missing[0]}")
    for name, (_, figure) in counts.items():
        if abs(figure - analysed[name]) > 2e-6:
            raise TableError(f"run {label} {corner}: {name} was counted against {figure:.6f} mW, {path} gives "
                             f"{analysed[name]:.6f} mW")

    sram_analysed = sum(analysed.values())
    sram_counted = sum(counted for counted, _ in counts.values())
    vdd_volts, _ = volts
    vdd = figures["vdd mW"] - sram_analysed + sram_counted
    return key, {
        "vdd analysed": figures["vdd mW"],
        "sram analysed": sram_analysed,
        "sram counted": sram_counted,
        "vdd counted": vdd,
        "vdd mA": vdd / vdd_volts,
        "iovdd mW": figures["iovdd mW"],
        "total mW": vdd + figures["iovdd mW"],
    }


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

COLUMNS = [("vdd analysed", "VDD analysed", 3), ("sram analysed", "SRAM analysed", 3),
           ("sram counted", "SRAM counted", 3), ("vdd counted", "VDD counted", 3), ("vdd mA", "VDD mA", 2),
           ("iovdd mW", "IOVDD", 3), ("total mW", "Total", 3)]


def ordered(runs, corners):
    for corner in corners:
        for setting in SETTINGS:
            for workload in WORKLOADS:
                if (workload, setting, corner) in runs:
                    yield (workload, setting, corner), runs[(workload, setting, corner)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--board", required=True, help="board table of board_power.py --table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", nargs=2, default=[], metavar=("DATABASE", "PARASITICS"),
                        help="the layout the runs must have read, held against each netlist.sum")
    parser.add_argument("--netlist-sum", nargs="+", default=[], help="netlist.sum of the run folders")
    parser.add_argument("--mixed-layouts", action="store_true",
                        help="report runs made on another database or parasitics of the same netlist, not fail")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--io-supply", default="iovdd")
    parser.add_argument("--pad-lib", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("WORKLOAD/BIT", "TABLES", "COUNT"),
                        help="a run, its instance tables with CORNER in place of the corner, and its SRAM count")
    parser.add_argument("--table", help="tab-separated figures on the counted basis")
    args = parser.parse_args()

    runs = {}
    try:
        board = read_board(args.board)
        volts = {corner: supply_volts(path, args.io_supply) for corner, path in args.pad_lib}
        digest, notes = check_sums(args.netlist, args.layout, args.netlist_sum, args.mixed_layouts)
        instances, _ = read_netlist(args.netlist, "zuera")
        macros = set(args.macros)
        for label, tables, count in args.run:
            if "CORNER" not in tables:
                raise TableError(f"run {label}: {tables} has no CORNER in its name")
            summary = read_counts(count)
            for corner in volts:
                key, figures = corrected(label, corner, tables.replace("CORNER", corner), summary, board,
                                         (args.io_supply, instances, macros, volts[corner]))
                if key in runs:
                    raise TableError(f"run {label} is given twice")
                runs[key] = figures
        uncounted = sorted(set(board) - set(runs))
        if uncounted:
            raise TableError(f"{len(uncounted)} rows of the board table have no count, such as {'/'.join(uncounted[0])}")
    except (NetlistError, OSError, TableError) as error:
        print(f"BOARD POWER COUNTED FAIL  {error}")
        return 1
    corners = list(volts)

    print(f"Board supplies with the SRAMs' power from counted accesses, netlist sha256 {digest[:12]}")
    print("Mean over each run's window in mW and mA. VDD counted = VDD analysed - SRAM analysed + SRAM counted,")
    print("IOVDD is unchanged. The SRAM figures rest on the SRAMs' abstract Liberty views and are estimates.")
    for note in notes:
        print(f"Note: {note}")
    print()
    print(f"{'Workload':<10}{'Bit':<7}{'Corner':<9}" + "".join(f"{title:>14}" for _, title, _ in COLUMNS))
    for (workload, setting, corner), figures in ordered(runs, corners):
        print(f"{workload:<10}{setting:<7}{corner:<9}"
              + "".join(f"{figures[key]:14.{digits}f}" for key, _, digits in COLUMNS))
    print()

    # ratios of the whole core supply, for information
    print("Core supply (VDD) against full load, SRAMs included; the limits apply to standard cells only")
    print(f"{'Bit':<7}{'Corner':<9}{'x4/full':>10}{'analysed':>10}{'idle/full':>11}{'analysed':>10}")
    for corner in corners:
        for setting in SETTINGS:
            keys = [(workload, setting, corner) for workload in ("full", "x4", "idle")]
            if all(key in runs for key in keys):
                full, x4, idle = (runs[key] for key in keys)
                print(f"{setting:<7}{corner:<9}"
                      f"{100 * x4['vdd counted'] / full['vdd counted']:9.1f}%"
                      f"{100 * x4['vdd analysed'] / full['vdd analysed']:9.1f}%"
                      f"{100 * idle['vdd counted'] / full['vdd counted']:10.1f}%"
                      f"{100 * idle['vdd analysed'] / full['vdd analysed']:9.1f}%")
    print()

    if args.table:
        with open(args.table, "w") as out:
            names = [key.replace(" ", "_") + ("" if key.endswith(("mW", "mA")) else "_mW") for key, _, _ in COLUMNS]
            out.write("workload\tbit\tcorner\t" + "\t".join(names) + "\n")
            for (workload, setting, corner), figures in ordered(runs, corners):
                out.write(f"{workload}\t{setting}\t{corner}\t"
                          + "\t".join(f"{figures[key]:.4f}" for key, _, _ in COLUMNS) + "\n")

    print(f"BOARD POWER COUNTED DONE  {len(runs)} runs on the counted basis")
    return 0


if __name__ == "__main__":
    sys.exit(main())
