#!/usr/bin/env python3
# ===========================================================================
# check_timing_view.py  Liberty and SDC views against flat timing
# ===========================================================================

import argparse
import bisect
import re
import sys


class ViewError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    text = open(path).read().replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        token = tokens[position]
        if expected and token != expected:
            raise ViewError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def statements(group):
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                words = []
                while tokens[position] != ";":
                    words.append(take())
                take(";")
                group.attributes[name] = unquote(" ".join(words))
                continue
            take("(")
            args = []
            while tokens[position] != ")":
                word = take()
                if word != ",":
                    args.append(unquote(word))
            take(")")
            if position < len(tokens) and tokens[position] == "{":
                take("{")
                child = Group(name, args)
                statements(child)
                take("}")
                group.children.append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    take(";")
                group.attributes[name] = args

    root = Group("root", [])
    try:
        statements(root)
    except IndexError:
        raise ViewError(f"{path}: ends inside a statement") from None
    if position != len(tokens):
        raise ViewError(f"{path}: unbalanced '}}' at token {position}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library, found {len(libraries)}")
    return libraries[0]


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(word) for word in value.replace(",", " ").split()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return at, at + 1, (point - axis[at]) / (axis[at + 1] - axis[at])


def lookup(table, templates, conditions):
    template = templates.get(table.name())
    if template is None:
        raise ViewError(f"table template {table.name()} is not defined")
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
    variables = [variable for variable in variables if variable]
    axes = []
    for index, variable in enumerate(variables, 1):
        if variable not in conditions:
            raise ViewError(f"no condition for table variable {variable}")
        axis = table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}"))
        if axis is None:
            raise ViewError(f"template {table.name()} has no index_{index}")
        axes.append((numbers(axis), conditions[variable]))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = interpolate(*axes[0])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = interpolate(*axes[0])
    column_low, column_high, column_share = interpolate(*axes[1])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

def read_flat(path):
    """Path group slacks, port slacks and port rows of a flat timing run."""
    groups, ports = {}, []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "group" and len(fields) == 4:
            groups[(f"group {fields[1]}", fields[2])] = float(fields[3])
        elif fields[0] == "slack" and len(fields) == 5:
            groups[(f"port {fields[1]} {fields[3]}", fields[2])] = float(fields[4])
        elif fields[0] == "port" and len(fields) == 9:
            port, kind, transition, clock, value, edge, first, second = fields[1:]
            ports.append({"port": port, "kind": kind, "transition": transition, "clock": clock,
                          "value": float(value), "edge": edge, "first": float(first), "second": float(second)})
        else:
            raise ViewError(f"{path}:{number}: unreadable line: {line.strip()}")
    if not groups:
        raise ViewError(f"{path}: no slacks")
    return groups, ports


# ---------------------------------------------------------------------------
# Liberty against flat timing
# ---------------------------------------------------------------------------

CHECK_TYPES = {("setup", "rise"): "setup_rising", ("setup", "fall"): "setup_falling",
               ("hold", "rise"): "hold_rising", ("hold", "fall"): "hold_falling"}
EDGE_TYPES = {"rise": "rising_edge", "fall": "falling_edge"}
COMPARED_TYPES = set(CHECK_TYPES.values()) | set(EDGE_TYPES.values()) | {"combinational"}


def arcs_of(cell):
    """Timing groups by pin, related pin and type; a pair holds early and late times."""
    arcs = {}
    for pin in cell.walk("pin"):
        for timing in pin.find("timing"):
            key = (pin.name(), timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""))
            arcs.setdefault(key, []).append(timing)
    return arcs


def delay_arc(timings, kind, key):
    """Where an arc comes twice, the copy with an sdf_cond holds the early times."""
    if len(timings) == 1:
        return timings[0]
    early = [timing for timing in timings if "sdf_cond" in timing.attributes]
    late = [timing for timing in timings if "sdf_cond" not in timing.attributes]
    if len(timings) != 2 or len(early) != 1:
        raise ViewError(f"{key}: {len(timings)} timing groups, expected an early and a late one")
    return early[0] if kind == "early" else late[0]


def check_liberty(options):
    library = read_liberty(options.liberty)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{options.liberty}: expected one cell, found {len(cells)}")
    templates = {template.name(): template for template in library.find("lu_table_template")}
    arcs = arcs_of(cells[0])
    _, rows = read_flat(options.flat)
    if not rows:
        raise ViewError(f"{options.flat}: no port rows")

    used, results, faults = set(), [], []
    for row in rows:
        if row["kind"] in ("setup", "hold"):
            timing_type = CHECK_TYPES[(row["kind"], row["edge"])]
            table_name = f"{row['transition']}_constraint"
            conditions = {"related_pin_transition": row["first"], "constrained_pin_transition": row["second"]}
        else:
            timing_type = "combinational" if (row["port"], row["clock"], "combinational") in arcs else \
                EDGE_TYPES[row["edge"]]
            table_name = f"cell_{row['transition']}"
            conditions = {"input_net_transition": row["first"], "total_output_net_capacitance": row["second"]}
        key = (row["port"], row["clock"], timing_type)
        if key not in arcs:
            faults.append(f"{row['port']}: the view has no {timing_type} arc from {row['clock']}")
            continue
        used.add(key)
        timing = delay_arc(arcs[key], row["kind"], key) if row["kind"] in ("early", "late") else arcs[key][0]
        if row["kind"] in ("setup", "hold") and len(arcs[key]) != 1:
            raise ViewError(f"{key}: {len(arcs[key])} timing groups, expected one")
        tables = timing.find(table_name)
        if len(tables) != 1:
            faults.append(f"{row['port']}: the {timing_type} arc from {row['clock']} has no {table_name}")
            continue
        view = lookup(tables[0], templates, conditions)
        difference = view - row["value"]
        results.append((row, view, difference))
        if abs(difference) > options.tolerance:
            faults.append(f"{row['port']} {row['kind']} {row['transition']}: view {view:.4f} ns, "
                          f"flat {row['value']:.4f} ns, off by {difference:+.4f} ns")

    ports = {row["port"] for row in rows}
    for key in sorted(arcs):
        if key[0] in ports and key[2] in COMPARED_TYPES and key not in used:
            faults.append(f"{key[0]}: the view's {key[2]} arc from {key[1]} has no flat counterpart")

    if options.table:
        with open(options.table, "w") as table:
            table.write(f"{'port':<18} {'kind':<6} {'edge':<5} {'clock':<12} {'view ns':>9} {'flat ns':>9} "
                        f"{'diff ps':>8}\n")
            for row, view, difference in results:
                table.write(f"{row['port']:<18} {row['kind']:<6} {row['transition']:<5} {row['clock']:<12} "
                            f"{view:9.4f} {row['value']:9.4f} {difference * 1000:8.1f}\n")
    worst = max(results, key=lambda result: abs(result[2]), default=None)
    if worst:
        print(f"{len(results)} arcs on {len(ports)} ports compared, largest difference "
              f"{worst[2] * 1000:+.1f} ps ({worst[0]['port']} {worst[0]['kind']} {worst[0]['transition']}), "
              f"tolerance {options.tolerance * 1000:.0f} ps")
    return faults


# ---------------------------------------------------------------------------
# SDC view against the constraints
# ---------------------------------------------------------------------------

def check_sdc(options):
    source_slacks, source_rows = read_flat(options.source)
    view_slacks, view_rows = read_flat(options.view)
    faults = []
    for key in sorted(set(source_slacks) | set(view_slacks)):
        if key not in source_slacks or key not in view_slacks:
            faults.append(f"{key[0]} ({key[1]}) is timed only with the "
                          f"{'view' if key in view_slacks else 'constraints'}")
        elif abs(view_slacks[key] - source_slacks[key]) > options.tolerance:
            faults.append(f"{key[0]} ({key[1]}): slack {source_slacks[key]:.4f} ns with the constraints, "
                          f"{view_slacks[key]:.4f} ns with the view")

    def keyed(rows):
        return {(row["port"], row["kind"], row["transition"]): row["value"] for row in rows}

    source_times, view_times = keyed(source_rows), keyed(view_rows)
    for key in sorted(set(source_times) | set(view_times)):
        if key not in source_times or key not in view_times:
            faults.append(f"{' '.join(key)} is timed only with the {'view' if key in view_times else 'constraints'}")
        elif abs(view_times[key] - source_times[key]) > options.tolerance:
            faults.append(f"{' '.join(key)}: {source_times[key]:.4f} ns with the constraints, "
                          f"{view_times[key]:.4f} ns with the view")

    worst = {side: min(slack for (_, kind), slack in source_slacks.items() if kind == side) for side in ("setup", "hold")}
    print(f"{len(source_slacks)} slacks of path groups and ports and {len(source_times)} port times compared, "
          f"worst setup {worst['setup']:.4f} ns, worst hold {worst['hold']:.4f} ns, "
          f"tolerance {options.tolerance * 1000:.0f} ps")
    return faults


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--flat", required=True)
    liberty.add_argument("--tolerance", type=float, required=True, help="ns")
    liberty.add_argument("--table", help="file for every compared arc")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--view", required=True)
    sdc.add_argument("--tolerance", type=float, required=True, help="ns")
    sdc.add_argument("--name", help="the SDC view, for the report")
    options = parser.parse_args()

    name = options.liberty if options.command == "liberty" else options.name or options.view
    try:
        faults = check_liberty(options) if options.command == "liberty" else check_sdc(options)
    except (ViewError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"{name}: cannot check: {error}")
        return 1
    for fault in faults:
        print(f"MISMATCH {fault}")
    print(f"{name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
