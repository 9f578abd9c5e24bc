#!/usr/bin/env python3
# ===========================================================================
# vcd_activity.py  Workload window and quiet macro pins from a VCD
# ===========================================================================

import argparse
import re
import sys

SCALE = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class DumpError(Exception):
    pass


# ---------------------------------------------------------------------------
# Header
# ---------------------------------------------------------------------------

def read_header(dump):
    scopes = []
    names = {}
    timescale = None
    text = ""
    for line in dump:
        text += line
        if "$end" not in line:
            continue
        statement = " ".join(text.split())
        text = ""
        if statement.startswith("$timescale"):
            match = re.match(r"\$timescale\s+(\d+)\s*(\w+)", statement)
            if not match:
                raise DumpError(f"unparsed timescale: {statement}")
            timescale = int(match.group(1)) * SCALE[match.group(2)]
        elif statement.startswith("$scope"):
            scopes.append(statement.split()[2])
        elif statement.startswith("$upscope"):
            scopes.pop()
        elif statement.startswith("$var"):
            fields = statement.split()
            names.setdefault(fields[3], []).append("/".join(scopes + [fields[4]]))
        elif statement.startswith("$enddefinitions"):
            if timescale is None:
                raise DumpError("no $timescale in the header")
            return names, timescale
    raise DumpError("no $enddefinitions: the dump is cut short or empty")


def find_code(names, wanted):
    for code, paths in names.items():
        if wanted in paths:
            return code
    raise DumpError(f"no signal {wanted} in the dump")


# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------

def read_changes(dump, codes, watched):
    changes = {code: [] for code in codes}
    toggles = {code: [] for code in watched}
    time = 0
    last = {}
    for line in dump:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
            continue
        if head in "01xzXZ":
            value, code = head, line[1:].strip()
        elif head in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                raise DumpError(f"unparsed line at time {time}: {line.strip()}")
            value, code = parts[0][1:], parts[1]
        elif head in "$\n" or not line.strip():
            continue
        else:
            raise DumpError(f"unparsed line at time {time}: {line.strip()}")
        if code in changes:
            changes[code].append((time, value))
        if code in toggles and last.get(code) != value:
            if code in last:
                toggles[code].append((time, last[code], value))
            last[code] = value
    return changes, toggles, time


def window(changes, reset_code, select_code, valid_code, guard):
    rises = [time for time, value in changes[reset_code] if value == "1"]
    if not rises:
        raise DumpError("reset never rises in the dump")
    start = rises[-1]
    select = [(time, value) for time, value in changes[select_code] if time > start]
    frames = [time for time, value in select if value == "0"]
    if not frames:
        raise DumpError("no SPI frame after reset, so no configuration to leave out")
    gaps = []
    high_since = None
    for time, value in select:
        if value == "1":
            high_since = time
        elif high_since is not None:
            gaps.append((high_since, time))
            high_since = None
    if not gaps:
        raise DumpError("no closed interval without SPI frames after configuration")
    begin, end = max(gaps, key=lambda gap: gap[1] - gap[0])
    records = [time for time, value in changes[valid_code] if begin <= time <= end]
    if records:
        begin, end = records[0], records[-1]
    else:
        begin, end = begin + guard, end - guard
    if end <= begin:
        raise DumpError("the window after configuration is empty")
    return begin, end, bool(records)


def mean_period(changes, begin, end):
    rises = [time for time, value in changes if value == "1" and begin <= time <= end]
    if len(rises) < 2:
        return None
    return (rises[-1] - rises[0]) / (len(rises) - 1)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--bench", default="zuera_tb")
    parser.add_argument("--window", required=True, help="file for the window's begin and end, in dump steps")
    parser.add_argument("--quiet", nargs="*", default=[],
                        help="regular expressions of signals that must not change within the window")
    parser.add_argument("--guard-ns", type=float, default=500.0)
    parser.add_argument("--period", nargs="*", default=[], metavar="CLOCK=NS",
                        help="bench clocks that must run at this period within 1%% in the window")
    args = parser.parse_args()

    try:
        periods = {}
        for item in args.period:
            clock, _, value = item.partition("=")
            periods[clock] = float(value)
    except ValueError:
        print(f"VCD FAIL  unparsed period: {' '.join(args.period)}")
        return 1

    try:
        with open(args.vcd) as dump:
            names, timescale = read_header(dump)
            reset_code = find_code(names, f"{args.bench}/rst_n")
            select_code = find_code(names, f"{args.bench}/spi_cs_n")
            valid_code = find_code(names, f"{args.bench}/lnk_in_valid")
            patterns = [re.compile(pattern) for pattern in args.quiet]
            watched = {}
            for code, paths in names.items():
                matched = [path for path in paths if any(pattern.fullmatch(path) for pattern in patterns)]
                if matched:
                    watched[code] = matched
            if args.quiet and not watched:
                raise DumpError(f"no signal matches {' '.join(args.quiet)}")
            clock_codes = {clock: find_code(names, f"{args.bench}/{clock}") for clock in periods}
            codes = {reset_code, select_code, valid_code} | set(clock_codes.values())
            changes, toggles, _ = read_changes(dump, codes, watched)
        begin, end, records = window(changes, reset_code, select_code, valid_code,
                                     round(args.guard_ns * 1000.0 / timescale))
        released = [time for time, value in changes[reset_code] if value == "1"][-1]
    except (DumpError, OSError, KeyError) as error:
        print(f"VCD FAIL  {error}")
        return 1

    step_ns = timescale / 1000.0
    with open(args.window, "w") as out:
        out.write(f"{begin} {end} {step_ns}\n")
    print(f"window {begin * step_ns:.1f} ns to {end * step_ns:.1f} ns ({(end - begin) * step_ns / 1000.0:.2f} us), "
          f"{'records flowing' if records else 'no records'}")

    off_period = 0
    for clock, expected in periods.items():
        period = mean_period(changes[clock_codes[clock]], begin, end)
        if period is None:
            print(f"{clock} does not run in the window")
            off_period += 1
            continue
        period_ns = period * step_ns
        print(f"{clock} mean period {period_ns:.3f} ns, {1000.0 / period_ns:.1f} MHz")
        if abs(period_ns - expected) > 0.01 * expected:
            print(f"{clock} runs {100 * (period_ns / expected - 1):+.1f}% off its period of {expected} ns")
            off_period += 1
    if off_period:
        print(f"VCD FAIL  {off_period} clocks off their period in the window")
        return 1

    if not args.quiet:
        return 0
    # from the release of reset to the end of the run, which holds the window
    faults = 0
    for code in sorted(watched, key=lambda c: watched[c][0]):
        after = [toggle for toggle in toggles[code] if toggle[0] > released]
        inside = [toggle for toggle in after if begin <= toggle[0] <= end]
        if after:
            faults += 1
            time, before, value = after[0]
            print(f"{watched[code][0]}: {len(after)} changes after reset, {len(inside)} in the window, "
                  f"first at {time * step_ns:.1f} ns ({before} to {value})")
    pins = sum(len(paths) for paths in watched.values())
    if faults:
        print(f"QUIET FAIL  {faults} of {len(watched)} watched nets change after reset")
        return 1
    print(f"QUIET PASS  none of {pins} watched pins ({len(watched)} nets) changes from reset release "
          f"at {released * step_ns:.1f} ns to the end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
