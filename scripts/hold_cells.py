#!/usr/bin/env python3
# ===========================================================================
# hold_cells.py  Hold cells by padded pin and by binding mode
# ===========================================================================

import argparse
import collections
import csv
import re
import sys

LINK_SIDE = re.compile(r"u_link|u_spi|storage|record_fifo|entry_fifo|snapshot")


def read_table(path):
    pins = collections.defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                slack = float(row["hold_slack_ns"])
            except ValueError:
                slack = float("inf")
            pins[row["cell"]].append((row["pin"], slack))
    return pins


def kind_of(pin):
    instance, name = pin.rsplit("/", 1)
    name = re.sub(r"\[.*", "", name)
    if "u_macro" in instance:
        return "memory inputs"
    side = "link and SPI" if LINK_SIDE.search(instance) else "core"
    if name in ("SCD", "D"):
        return f"{name}, {side} registers"
    return "other (ahead of logic)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    args = parser.parse_args()

    func = read_table(args.func)
    shift = read_table(args.shift)
    if set(func) != set(shift):
        sys.exit("hold_cells: the two tables hold different cells")
    if not func:
        sys.exit("hold_cells: no hold cells read")

    counts = collections.Counter()
    for cell, pins in func.items():
        func_slack = min(slack for _, slack in pins)
        shift_slack = min(slack for _, slack in shift[cell])
        if func_slack < shift_slack - 0.005:
            mode = "func"
        elif shift_slack < func_slack - 0.005:
            mode = "shift"
        else:
            mode = "both"
        counts[(kind_of(pins[0][0]), mode)] += 1

    print(f"{'Padded pin':36s} {'Mode':6s} {'Cells':>6s}")
    for (kind, mode), count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{kind:36s} {mode:6s} {count:6d}")
    print(f"{'All':36s} {'':6s} {sum(counts.values()):6d}")


if __name__ == "__main__":
    main()
