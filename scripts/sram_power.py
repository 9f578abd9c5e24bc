#!/usr/bin/env python3
# ===========================================================================
# sram_power.py  SRAM power from counted accesses and Liberty energies
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

from vcd_activity import SCALE, DumpError

LEAKAGE_UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def group_body(text, start, where):
    depth = 1
    position = start
    while depth:
        if position >= len(text):
            raise InputError(f"{where}: unbalanced group")
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return text[start:position - 1]


def scalar(body, kind, where):
    match = re.search(kind + r'\s*\(\s*"?(\w*)"?\s*\)\s*\{(.*?)\}', body, re.S)
    if not match:
        return 0.0
    values = re.search(r'values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)\s*;', match.group(2))
    if match.group(1) != "scalar" or not values:
        raise InputError(f"{where}: {kind} is a table, only scalar clock energies are read")
    return float(values.group(1))


def when_function(text, where):
    if not re.fullmatch(r"[\w\s!&|()^]+", text):
        raise InputError(f"{where}: unparsed when \"{text}\"")
    python = text.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
    try:
        code = compile(python.strip(), where, "eval")
    except SyntaxError:
        raise InputError(f"{where}: unparsed when \"{text}\"") from None
    return sorted(set(re.findall(r"[A-Za-z_]\w*", text))), code


def read_liberty(path):
    try:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    except OSError as error:
        raise InputError(f"Liberty {path}: {error.strerror}") from None
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    if not unit or unit.group(1) not in LEAKAGE_UNITS:
        raise InputError(f"{path}: no leakage_power_unit")

    cells = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = cell.group(1)
        body = group_body(text, cell.end(), f"{path}: {name}")
        leakage = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
        if not leakage:
            raise InputError(f"{path}: no cell_leakage_power for {name}")

        # energy of each clock pin by the state of its port, in pJ per edge
        clocks = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            where = f"{path}: {name}/{pin.group(1)}"
            pin_body = group_body(body, pin.end(), where)
            if not re.search(r'\bclock\s*:\s*"?true"?', pin_body):
                continue
            groups = []
            for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
                power_body = group_body(pin_body, power.end(), where)
                when = re.search(r'when\s*:\s*"([^"]*)"', power_body)
                if not when:
                    raise InputError(f"{where}: clock energy without a when condition")
                names, code = when_function(when.group(1), where)
                groups.append({"when": " ".join(when.group(1).split()), "names": names, "code": code,
                               "rise": scalar(power_body, "rise_power", where),
                               "fall": scalar(power_body, "fall_power", where)})
            if groups:
                clocks[pin.group(1)] = groups
        if not clocks:
            raise InputError(f"{path}: {name} has no clock pin with internal power")
        cells[name] = {"leakage": float(leakage.group(1)) * LEAKAGE_UNITS[unit.group(1)], "clocks": clocks}
    if not cells:
        raise InputError(f"{path}: no cell")
    return cells


def conditions(cell):
    return {(pin, group["when"]) for pin, groups in cell["clocks"].items() for group in groups}


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def macro_instances(path, masters):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise InputError(f"netlist {path}: {error.strerror}") from None
    instances = {}
    for master in masters:
        for match in re.finditer(rf"^\s*{master}\s+(\\\S+|\w+)\s*\(", text, re.M):
            instances[match.group(1).lstrip("\\")] = master
    if not instances:
        raise InputError(f"netlist {path}: no instance of {', '.join(masters)}")
    return instances


# ---------------------------------------------------------------------------
# Dump
# ---------------------------------------------------------------------------

def read_scopes(dump):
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
            if not match or match.group(2) not in SCALE:
                raise DumpError(f"unparsed timescale: {statement}")
            timescale = int(match.group(1)) * SCALE[match.group(2)]
        elif statement.startswith("$scope"):
            scopes.append(statement.split()[2])
        elif statement.startswith("$upscope"):
            scopes.pop()
        elif statement.startswith("$var"):
            fields = statement.split()
            if fields[2] == "1":
                names["/".join(scopes + [fields[4]])] = fields[3]
        elif statement.startswith("$enddefinitions"):
            if timescale is None:
                raise DumpError("no $timescale in the header")
            return names, timescale
    raise DumpError("no $enddefinitions: the dump is cut short or empty")


def code_of(names, path):
    if path not in names:
        raise DumpError(f"no one-bit signal {path} in the dump")
    return names[path]


# one clock pin of one macro and the pins its energy depends on
class Port:

    def __init__(self, instance, master, pin, groups, names, scope):
        self.instance = instance
        self.master = master
        self.pin = pin
        self.groups = groups
        self.clock = code_of(names, f"{scope}/{pin}")
        inputs = sorted({name for group in groups for name in group["names"]})
        self.inputs = {name: code_of(names, f"{scope}/{name}") for name in inputs}
        self.counts = defaultdict(int)

        # The BIST and functional clock pins of a port share one net, and the
        # views name no BIST_EN in their conditions. Each edge is therefore
        # booked to the pin group that the port's BIST_EN selects.
        prefix = pin.split("_")[0]
        self.bist = "_BIST_" in pin
        self.select = names.get(f"{scope}/{prefix}_BIST_EN")
        if self.select is None and self.bist:
            raise DumpError(f"no {prefix}_BIST_EN in the dump for {instance}/{pin}")


def count_accesses(path, bench, instances, cells, begin, end):
    with open(path) as dump:
        names, timescale = read_scopes(dump)
        ports = []
        for instance, master in sorted(instances.items()):
            for pin, groups in cells[master]["clocks"].items():
                ports.append(Port(instance, master, pin, groups, names, f"{bench}/dut/{instance}"))
        link_clock = code_of(names, f"{bench}/lnk_in_clk")
        valid = code_of(names, f"{bench}/lnk_in_valid")
        start = code_of(names, f"{bench}/lnk_in_sop")

        by_clock = defaultdict(list)
        watched = {link_clock, valid, start}
        for port in ports:
            by_clock[port.clock].append(port)
            watched |= {port.clock, *port.inputs.values()}
            if port.select:
                watched.add(port.select)

        # An enable launched on the edge that also raises the gated clock
        # changes in the same time step, so each edge reads the values that
        # held at the end of the previous step. A pulse that opens and closes
        # within one step is no edge.
        value = {code: "x" for code in watched}
        before = dict(value)
        changed_at = {code: -1 for code in watched}
        stepped = set()
        records = 0
        unknown = defaultdict(int)
        time = 0

        def sampled(code):
            return before[code] if changed_at[code] == time else value[code]

        def edges():
            nonlocal records
            for code in stepped:
                old, new = before[code], value[code]
                if old == new or time < begin:
                    continue
                if code == link_clock and (old, new) == ("0", "1"):
                    records += sampled(valid) == "1" and sampled(start) == "1"
                for port in by_clock.get(code, ()):
                    # a clock that settles low from the unknown start has no edge
                    if new == "0" and old in "xz":
                        continue
                    if (old, new) not in (("0", "1"), ("1", "0")):
                        unknown[(port.instance, port.pin)] += 1
                        continue
                    if port.select is not None and (sampled(port.select) == "1") != port.bist:
                        continue
                    state = {name: sampled(signal) for name, signal in port.inputs.items()}
                    if any(level not in "01" for level in state.values()):
                        unknown[(port.instance, port.pin)] += 1
                        continue
                    levels = {name: level == "1" for name, level in state.items()}
                    edge = "rise" if new == "1" else "fall"
                    for group in port.groups:
                        if eval(group["code"], {}, levels):
                            port.counts[(group["when"], edge)] += 1
            stepped.clear()

        clocks = set(by_clock) | {link_clock}
        for line in dump:
            head = line[:1]
            if head == "#":
                edges()
                time = int(line[1:])
                if time > end:
                    break
                continue
            if head not in "01xzXZ":
                if head in "bBrR$\n" or not line.strip():
                    continue
                raise DumpError(f"unparsed line at time {time}: {line.strip()}")
            code = line[1:].strip()
            if code not in watched:
                continue
            if changed_at[code] != time:
                before[code] = value[code]
                changed_at[code] = time
            value[code] = head.lower()
            if code in clocks:
                stepped.add(code)
        edges()
        if time < end:
            raise DumpError(f"the dump ends at {time}, before the window's end at {end}")
    if unknown:
        listed = ", ".join(f"{instance}/{pin} {count}" for (instance, pin), count in sorted(unknown.items()))
        raise DumpError(f"clock edges with an unknown clock or enable: {listed}")
    return ports, records, timescale


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_window(path):
    try:
        with open(path) as file:
            fields = file.read().split()
        begin, end = int(fields[0]), int(fields[1])
    except (OSError, ValueError, IndexError):
        raise InputError(f"window {path}: missing or unparsed") from None
    if end <= begin:
        raise InputError(f"window {path}: empty")
    return begin, end


def read_analysis(path):
    figures = {}
    column = None
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if column is None:
                    totals = [field for field in fields if field.startswith("total")]
                    if fields[0] != "instance" or len(totals) != 1:
                        raise InputError(f"{path}: no header with instance and total columns")
                    column = fields.index(totals[0])
                    continue
                try:
                    figures[fields[0]] = float(fields[column])
                except (ValueError, IndexError):
                    raise InputError(f"{path}: unparsed line {line.strip()}") from None
    except OSError as error:
        raise InputError(f"analysis table {path}: {error.strerror}") from None
    if column is None:
        raise InputError(f"{path}: empty")
    return figures


def corner_argument(text, option):
    corner, _, path = text.partition("=")
    if not corner or not path:
        raise InputError(f"{option} {text}: expected CORNER=FILE")
    return corner, path


def access_kind(when):
    enabled = {term.split("_")[-1] for term in re.split(r"[&\s()]+", when) if term and not term.startswith("!")}
    if "MEN" not in enabled:
        return "idle"
    return {frozenset({"MEN", "REN"}): "read", frozenset({"MEN", "WEN"}): "write",
            frozenset({"MEN", "REN", "WEN"}): "both"}.get(frozenset(enabled), "idle")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--window", required=True, help="file with the window's begin and end, in dump steps")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--analysis", nargs="*", default=[], metavar="CORNER=TSV",
                        help="per-instance power table of the same window, set beside the count")
    parser.add_argument("--summary", help="tab-separated figures per corner and instance")
    parser.add_argument("--counted-table", nargs="*", default=[], metavar="CORNER=TSV",
                        help="copy of that corner's analysed table with each SRAM's total as counted")
    args = parser.parse_args()

    try:
        libraries = defaultdict(dict)
        for item in args.liberty:
            corner, path = corner_argument(item, "--liberty")
            libraries[corner].update(read_liberty(path))
        corners = list(libraries)
        first = libraries[corners[0]]
        for corner, cells in libraries.items():
            if set(cells) != set(first):
                raise InputError(f"corners {corners[0]} and {corner} hold different macros")
            for master, cell in cells.items():
                if conditions(cell) != conditions(first[master]):
                    raise InputError(f"{master}: clock pins or conditions differ between {corners[0]} and {corner}")

        analysis = {}
        for item in args.analysis:
            corner, path = corner_argument(item, "--analysis")
            if corner not in libraries:
                raise InputError(f"--analysis {item}: no Liberty for corner {corner}")
            analysis[corner] = read_analysis(path)

        rewrites = {}
        for item in args.counted_table:
            corner, path = corner_argument(item, "--counted-table")
            if corner not in analysis:
                raise InputError(f"--counted-table {item}: no --analysis table for corner {corner}")
            rewrites[corner] = path

        begin, end = read_window(args.window)
        instances = macro_instances(args.netlist, sorted(first))
        for corner, figures in analysis.items():
            missing = sorted(set(instances) - set(figures))
            if missing:
                raise InputError(f"analysis table of {corner} lacks {', '.join(missing)}")
        ports, records, timescale = count_accesses(args.vcd, args.bench, instances, first, begin, end)
    except (InputError, DumpError) as error:
        print(f"SRAM POWER FAIL  {error}")
        return 1

    seconds = (end - begin) * timescale * 1e-12
    print(f"sram_power: window of {seconds * 1e6:.2f} us, {records} records, {len(instances)} macros")

    # ---------------------------------------------------------------------------
    # Accesses per port
    # ---------------------------------------------------------------------------

    print()
    print(f"{'instance':<52} {'pin':<11} {'reads':>7} {'writes':>7} {'both':>5} {'per record':>10}")
    accesses = defaultdict(int)
    for port in ports:
        kinds = defaultdict(int)
        for (when, edge), count in port.counts.items():
            if edge == "rise":
                kinds[access_kind(when)] += count
        total = kinds["read"] + kinds["write"] + kinds["both"]
        accesses[port.instance] += total
        if total == 0 and port.bist:
            continue
        rate = f"{total / records:10.3f}" if records else f"{'-':>10}"
        print(f"{port.instance:<52} {port.pin:<11} {kinds['read']:>7} {kinds['write']:>7} {kinds['both']:>5} {rate}")
    if records:
        print(f"{'all macros':<52} {'':<11} {'':>7} {'':>7} {'':>5} {sum(accesses.values()) / records:10.3f}")

    # ---------------------------------------------------------------------------
    # Power per corner
    # ---------------------------------------------------------------------------

    # Each counted edge takes the energy of the condition that held at it;
    # the result is the mean over the window, as the analysis gives it.
    rows = []
    for corner, cells in libraries.items():
        compared = corner in analysis
        print()
        print(f"corner {corner}")
        print(f"{'instance':<52} {'access mW':>10} {'leakage mW':>10} {'total mW':>10}" +
              (f" {'analysed mW':>11} {'ratio':>7}" if compared else ""))
        per_master = defaultdict(list)
        for instance, master in sorted(instances.items()):
            energy = 0.0
            for port in ports:
                if port.instance == instance:
                    for group in cells[master]["clocks"][port.pin]:
                        energy += sum(port.counts[(group["when"], edge)] * group[edge] for edge in ("rise", "fall"))
            access_mw = energy * 1e-12 / seconds * 1e3
            leakage_mw = cells[master]["leakage"] * 1e3
            total_mw = access_mw + leakage_mw
            analysed_mw = analysis[corner][instance] * 1e3 if compared else None
            line = f"{instance:<52} {access_mw:10.4f} {leakage_mw:10.4f} {total_mw:10.4f}"
            if compared:
                ratio = f"{total_mw / analysed_mw:7.2f}" if analysed_mw > 0 else f"{'-':>7}"
                line += f" {analysed_mw:11.4f} {ratio}"
            print(line)
            per_master[master].append((total_mw, analysed_mw))
            rows.append((corner, instance, master, accesses[instance], access_mw, leakage_mw, total_mw, analysed_mw))

        # one figure per macro, the mean over its instances
        print()
        print(f"{'macro':<52} {'count':>5} {'sum mW':>9} {'mean mW':>9}" +
              (f" {'analysed mW':>11} {'add mW':>8}" if compared else ""))
        for master, figures in sorted(per_master.items()):
            total = sum(figure for figure, _ in figures)
            line = f"{master:<52} {len(figures):>5} {total:9.4f} {total / len(figures):9.4f}"
            if compared:
                analysed = sum(figure for _, figure in figures)
                line += f" {analysed:11.4f} {(total - analysed) / len(figures):8.4f}"
            print(line)
        print(f"{'all macros':<52} {len(instances):>5} {sum(row[6] for row in rows if row[0] == corner):9.4f}")

    if args.summary:
        with open(args.summary, "w") as out:
            out.write("corner\tinstance\tmaster\taccesses\taccess_mw\tleakage_mw\ttotal_mw\tanalysed_mw\n")
            for corner, instance, master, count, access_mw, leakage_mw, total_mw, analysed_mw in rows:
                analysed = "" if analysed_mw is None else f"{analysed_mw:.6f}"
                out.write(f"{corner}\t{instance}\t{master}\t{count}\t{access_mw:.6f}\t{leakage_mw:.6f}\t"
                          f"{total_mw:.6f}\t{analysed}\n")
    # The analysed table again, with the SRAMs' totals on the counted basis
    # and the difference booked as internal power, for the IR script.
    for corner, path in rewrites.items():
        counted = {row[1]: row[6] * 1e-3 for row in rows if row[0] == corner}
        source = dict(item.partition("=")[::2] for item in args.analysis)[corner]
        replaced = 0
        with open(source) as file, open(path, "w") as out:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if not line.startswith("#") and fields[0] in counted:
                    if len(fields) != 7:
                        print(f"SRAM POWER FAIL  {source}: unparsed line {line.strip()}")
                        return 1
                    internal, total = float(fields[3]), float(fields[6])
                    fields[3] = repr(internal + counted[fields[0]] - total)
                    fields[6] = repr(counted[fields[0]])
                    line = "\t".join(fields) + "\n"
                    replaced += 1
                out.write(line)
        if replaced != len(counted):
            print(f"SRAM POWER FAIL  {source}: {replaced} of {len(counted)} SRAM rows found")
            return 1
        print(f"sram_power: {path}: {replaced} SRAM totals on the counted basis ({corner})")

    print()
    print("SRAM POWER DONE  the figures rest on the SRAMs' abstract Liberty views and are estimates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
