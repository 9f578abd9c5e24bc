#!/usr/bin/env python3
# ===========================================================================
# rectify.py  Smallest logic patch from the changed netlist, as Tcl
# ===========================================================================

import argparse
import itertools
import re
import sys
from collections import defaultdict

import signatures

CLOCK_PINS = {"CLK"}
RESET_PINS = {"RESET_B"}

# One-cell corrections at an endpoint: the start layout's net there (old), a
# net of the start layout or an added register (side) and, for the and-or
# form, an added register's output (added). Each entry gives the cell, its
# pins in that order and the function.
CORRECTIONS = [
    ("sg13g2_and2_1", ("A", "B"), lambda old, side: old & side),
    ("sg13g2_or2_1", ("A", "B"), lambda old, side: old | side),
    ("sg13g2_xor2_1", ("A", "B"), lambda old, side: old ^ side),
]
AND_OR = ("sg13g2_a21o_1", ("B1", "A1", "A2"))

# Substitutes for a start-layout net at some of its loads: the net combined
# with an added register's output.
SUBSTITUTES = [
    ("sg13g2_and2_1", lambda net, added, mask: net & added),
    ("sg13g2_or2_1", lambda net, added, mask: net | added),
]
MAX_SUBSTITUTED_LOADS = 10


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def unescape(text):
    text = text.strip()
    return text[1:].split()[0] if text.startswith("\\") else text


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not head or head.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)", head.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                # a bus, most significant bit first
                bits = [unescape(bit) for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = unescape(value)
        instances[unescape(head.group(2))] = (head.group(1), pins)
    return instances


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell functions for the net signatures")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # New nets take the prefix, with brackets replaced, so that a netlist
    # writer does not read a name such as count[1] as a bit of a bus.
    def fresh_net(net):
        return args.prefix + net.replace("[", "_").replace("]", "")

    directions = read_directions(args.lef)
    functions = signatures.read_functions(args.liberty)
    new = read_netlist(args.new)
    old = read_netlist(args.old)
    word = tcl_word

    def direction(cell, pin):
        if pin not in directions.get(cell, {}):
            sys.exit(f"rectify: no direction for {cell}/{pin}")
        return directions[cell][pin]

    def pin_maps(netlist):
        drivers = {}
        loads = defaultdict(list)
        for name, (cell, pins) in netlist.items():
            for pin, net in pins.items():
                if cell.startswith("bondpad_"):
                    continue
                if direction(cell, pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return drivers, loads

    new_drivers, new_loads = pin_maps(new)
    old_drivers, old_loads = pin_maps(old)

    boundary = {name for name, (cell, _) in new.items() if signatures.SOURCE.match(cell)}
    added = sorted(name for name in boundary if name not in old)
    for name in added:
        if not new[name][0].startswith("sg13g2_"):
            sys.exit(f"rectify: new {new[name][0]} {name} is no standard cell")
    added_nets = {}
    for name in added:
        cell, pins = new[name]
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                added_nets[net] = (name, pin)

    new_values = signatures.Signatures(new, directions, functions, args.patterns, 1)
    mask = new_values.mask
    rare = 16

    # The start layout with the added registers and gate in it, unconnected
    # to it, so that their outputs give the same signatures as in the new
    # netlist.
    def start_netlist(extra):
        netlist = dict(old)
        for name in added:
            cell, pins = new[name]
            netlist[name] = (cell, {pin: (fresh_net(net) if direction(cell, pin) == "output" else "")
                                    for pin, net in pins.items()})
        netlist.update(extra)
        return netlist

    base = start_netlist({})
    old_values = signatures.Signatures(base, directions, functions, args.patterns, 1)
    old_index = signatures.old_net_index(base, old_values)

    # Does the net's cone in the new netlist, up to the boundary, reach an
    # added cell? The scan outputs differ between the netlists without it.
    def reaches_added(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in new_drivers:
                continue
            seen.add(current)
            name, _ = new_drivers[current]
            if name in boundary:
                if name not in old:
                    return True
                continue
            cell, pins = new[name]
            stack.extend(net for pin, net in pins.items() if direction(cell, pin) == "input")
        return False

    # endpoints: start-layout boundary pins whose new cone reaches an added
    # cell and whose function changed
    endpoints = []
    for name in sorted(boundary & set(old)):
        cell, pins = new[name]
        for pin, net in sorted(pins.items()):
            if direction(cell, pin) != "input" or pin in CLOCK_PINS | RESET_PINS:
                continue
            old_net = old[name][1].get(pin)
            if old_net is None:
                sys.exit(f"rectify: {name}/{pin} is not connected in the start layout")
            if net in new_drivers and reaches_added(net) and new_values.net(net) != old_values.net(old_net):
                endpoints.append((name, pin, net, old_net))
    open_points = {(name, pin) for name, pin, _, _ in endpoints}
    print(f"rectify: {len(added)} added cells, {len(endpoints)} endpoints differ")

    cells = []
    connections = []
    moves = []
    serial = itertools.count()

    def old_token(net):
        if net in added_nets:
            return f"net {word(fresh_net(net))}"
        if net not in old_drivers:
            sys.exit(f"rectify: start-layout net {net} has no driver")
        name, pin = old_drivers[net]
        return f"old {word(name)} {pin}"

    # boundary input pins of the start layout in the fan-out of some loads
    def reached_points(load_pins):
        stack = list(load_pins)
        seen = set()
        points = set()
        while stack:
            name, pin = stack.pop()
            if (name, pin) in seen:
                continue
            seen.add((name, pin))
            cell, pins = base[name]
            if signatures.SOURCE.match(cell):
                points.add((name, pin))
                continue
            for out_pin, net in pins.items():
                if direction(cell, out_pin) == "output":
                    stack.extend(old_loads.get(net, []))
        return points

    def point_value(values, name, pin):
        return values.net(values.instances[name][1][pin])

    def new_point_value(name, pin):
        return new_values.net(new[name][1][pin]) if pin in new.get(name, ("", {}))[1] else None

    # -----------------------------------------------------------------------
    # 1. Substitution: an added register joins a start-layout net at some of
    #    its loads, through one new cell.
    # -----------------------------------------------------------------------
    for added_net in sorted(added_nets):
        if not open_points:
            break
        partners = set()
        for load, _ in new_loads.get(added_net, []):
            cell, pins = new[load]
            for pin, net in pins.items():
                if direction(cell, pin) == "input" and net != added_net and net in new_drivers:
                    driver = new_drivers[net][0]
                    if driver in boundary and driver in old:
                        partners.add((driver, new_drivers[net][1]))
        for driver, driver_pin in sorted(partners):
            old_net = old[driver][1].get(driver_pin)
            candidates = [load for load in old_loads.get(old_net, [])
                          if not base[load[0]][0].startswith("sg13g2_sdf") or load[1] == "D"]
            if not old_net or not 0 < len(candidates) <= MAX_SUBSTITUTED_LOADS:
                continue
            points = reached_points(candidates)
            best = None
            for cell, function in SUBSTITUTES:
                for size in range(1, len(candidates) + 1):
                    for subset in itertools.combinations(candidates, size):
                        gate = f"{args.prefix}sub{next(serial)}"
                        gate_net = f"{gate}_out"
                        extra = {gate: (cell, {"A": old_net, "B": fresh_net(added_net), "X": gate_net})}
                        for load, load_pin in subset:
                            load_cell, load_pins = base[load]
                            extra[load] = (load_cell, dict(load_pins, **{load_pin: gate_net}))
                        values = signatures.Signatures(start_netlist(extra), directions, functions,
                                                       args.patterns, 1)
                        fixed = set()
                        broken = False
                        for point in points:
                            want = new_point_value(*point)
                            if want is None:
                                continue
                            if point_value(values, *point) == want:
                                if point in open_points:
                                    fixed.add(point)
                            else:
                                broken = True
                                break
                        if not broken and fixed and (best is None or len(fixed) > len(best[3])):
                            best = (cell, subset, gate, fixed)
                    if best:
                        break
                if best:
                    break
            if best:
                cell, subset, gate, fixed = best
                cells.append((gate, cell))
                connections.append((gate, "A", old_token(old_net)))
                connections.append((gate, "B", f"net {word(fresh_net(added_net))}"))
                connections.append((gate, "X", f"net {word(gate + '_out')}"))
                for load, load_pin in subset:
                    moves.append((load, load_pin, f"net {word(gate + '_out')}"))
                open_points -= fixed
                base.update({gate: (cell, {"A": old_net, "B": fresh_net(added_net), "X": gate + "_out"})})
                for load, load_pin in subset:
                    load_cell, load_pins = base[load]
                    base[load] = (load_cell, dict(load_pins, **{load_pin: gate + "_out"}))
                print(f"rectify: {cell} joins {driver}/{driver_pin} and {added_net} at "
                      f"{len(subset)} of {len(candidates)} loads, {len(fixed)} endpoints fixed")

    old_values = signatures.Signatures(base, directions, functions, args.patterns, 1)
    old_index = signatures.old_net_index(base, old_values)
    for net, (name, pin) in added_nets.items():
        old_index.setdefault(old_values.net(fresh_net(net)), []).insert(0, (0, name, pin, fresh_net(net)))

    # -----------------------------------------------------------------------
    # 2. One cell at an endpoint, on its start-layout net and one other net.
    # -----------------------------------------------------------------------
    def usable(value):
        ones = bin(value).count("1")
        return rare <= ones <= args.patterns - rare

    sides = [(value, entries[0]) for value, entries in old_index.items() if usable(value)]
    for name, pin, new_net, _ in endpoints:
        if (name, pin) not in open_points:
            continue
        want = new_values.net(new_net)
        have_net = base[name][1][pin]
        have = old_values.net(have_net)
        found = None
        for cell, cell_pins, function in CORRECTIONS:
            for value, entry in sides:
                if function(have, value) == want:
                    found = (cell, cell_pins, [have_net, entry[3]])
                    break
            if found:
                break
        # have | (side & added): the side only matters where have is 0 and
        # the added register's output is 1, and may be rare there, such as
        # an address decode
        if not found and have & ~want == 0:
            for added_net in sorted(added_nets):
                added_value = old_values.net(fresh_net(added_net))
                if (want ^ have) & ~added_value & mask:
                    continue
                care = ~have & added_value & mask
                if bin(want & care).count("1") < 8:
                    continue
                for value, entries in old_index.items():
                    if (value ^ want) & care == 0:
                        found = (AND_OR[0], AND_OR[1], [have_net, entries[0][3], fresh_net(added_net)])
                        break
                if found:
                    break
        if found:
            cell, cell_pins, nets = found
            gate = f"{args.prefix}fix{next(serial)}"
            cells.append((gate, cell))
            for cell_pin, net in zip(cell_pins, nets):
                token = f"net {word(net)}" if net.startswith(args.prefix) else old_token(net)
                connections.append((gate, cell_pin, token))
            output = [p for p, d in directions[cell].items() if d == "output"][0]
            connections.append((gate, output, f"net {word(gate + '_out')}"))
            moves.append((name, pin, f"net {word(gate + '_out')}"))
            open_points.discard((name, pin))
            print(f"rectify: {cell} at {name}/{pin}")

    # -----------------------------------------------------------------------
    # 3. Cone copy for what is left, stopping at nets the start layout has.
    # -----------------------------------------------------------------------
    copied = {}

    def start_match(net):
        value = new_values.net(net)
        if not usable(value) or value not in old_index:
            return None
        return old_index[value][0]

    def token(net):
        if net not in new_drivers:
            sys.exit(f"rectify: net {net} has no driver")
        name, pin = new_drivers[net]
        if name in boundary:
            if name in old:
                return f"old {word(name)} {pin}"
            return f"net {word(fresh_net(net))}"
        match = start_match(net)
        if match:
            return f"net {word(match[3])}" if match[3].startswith(args.prefix) else f"old {word(match[1])} {match[2]}"
        stack = [name]
        while stack:
            current = stack.pop()
            if current in copied:
                continue
            cell, pins = new[current]
            copied[current] = cell
            for cell_pin, cell_net in pins.items():
                if direction(cell, cell_pin) != "input":
                    continue
                driver = new_drivers.get(cell_net, (None, None))[0]
                if driver is None:
                    sys.exit(f"rectify: net {cell_net} at {current}/{cell_pin} has no driver")
                if driver not in boundary and not start_match(cell_net):
                    stack.append(driver)
        return f"net {word(fresh_net(net))}"

    for name, pin, new_net, _ in endpoints:
        if (name, pin) in open_points:
            moves.append((name, pin, token(new_net)))
            print(f"rectify: cone copy at {name}/{pin}")

    # -----------------------------------------------------------------------
    # Added registers and gate
    # -----------------------------------------------------------------------
    def siblings(net, pin):
        return sorted(name for name, load_pin in new_loads[net]
                      if load_pin == pin and name in old and name in boundary)

    clocks = []
    resets = []
    added_cells = []
    for name in added:
        cell, pins = new[name]
        added_cells.append((name, cell))
        for pin, net in sorted(pins.items()):
            kind = direction(cell, pin)
            if kind == "output":
                connections.append((name, pin, f"net {word(fresh_net(net))}"))
            elif pin in CLOCK_PINS and net in added_nets:
                # behind an added clock gate
                connections.append((name, pin, f"net {word(fresh_net(net))}"))
            elif pin in CLOCK_PINS:
                prefer = []
                if "GCLK" in pins:
                    prefer = [f"{word(load)} {load_pin}" for load, load_pin in new_loads[pins["GCLK"]]
                              if load in old and load in boundary]
                if not prefer and not siblings(net, "CLK"):
                    sys.exit(f"rectify: no kept register shares the clock of {name}")
                clocks.append((name, pin, net, prefer, siblings(net, "CLK")))
            elif pin in RESET_PINS:
                if net in new_drivers and new[new_drivers[net][0]][0].startswith("sg13g2_tie"):
                    connections.append((name, pin, token(net)))
                    continue
                if not siblings(net, "RESET_B"):
                    sys.exit(f"rectify: no kept register shares the reset of {name}")
                resets.append((name, pin, siblings(net, "RESET_B")))
            else:
                connections.append((name, pin, token(net)))

    # copied cells, whose inputs may copy further cells
    emitted = set()
    while set(copied) - emitted:
        for name in sorted(set(copied) - emitted):
            emitted.add(name)
            cell, pins = new[name]
            cells.append((args.prefix + name, cell))
            for pin, net in sorted(pins.items()):
                if direction(cell, pin) == "output":
                    connections.append((args.prefix + name, pin, f"net {word(fresh_net(net))}"))
                else:
                    connections.append((args.prefix + name, pin, token(net)))

    # Copies of each start-layout net that the patch cells read: buffered
    # copies of the same signal, so that a cell placed far from the net's
    # driver can take a copy near it. Delay cells are left out.
    alternatives = {}
    for _, _, value in connections:
        if not value.startswith("old "):
            continue
        name, pin = value.split(" ", 1)[1].rsplit(" ", 1)
        name = name.strip("{}")
        net = base[name][1].get(pin)
        copies = [(entry[1], entry[2]) for entry in old_index.get(old_values.net(net), [])
                  if entry[3] != net and not entry[3].startswith(args.prefix)
                  and not re.match(r"sg13g2_dlygate", base[entry[1]][0])
                  and not signatures.SOURCE.match(base[entry[1]][0])]
        if copies:
            alternatives[(name, pin)] = copies

    with open(args.out, "w") as handle:
        handle.write("# generated by eco/rectify.py\n")
        handle.write("set eco_registers {\n")
        for name in added:
            if re.match(r"sg13g2_dfrbp", new[name][0]):
                handle.write(f"  {word(name)}\n")
        handle.write("}\nset eco_cells {\n")
        for name, cell in added_cells + cells:
            handle.write(f"  {{{word(name)} {cell}}}\n")
        handle.write("}\nset eco_connections {\n")
        for name, pin, value in connections:
            handle.write(f"  {{{word(name)} {pin} {value}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for name, pin, value in moves:
            handle.write(f"  {{{word(name)} {pin} {value}}}\n")
        handle.write("}\nset eco_clocks {\n")
        # gates first, so that registers can join the leaf of their gate
        for name, pin, net, prefer, sibling_names in sorted(clocks, key=lambda entry: not entry[3]):
            handle.write(f"  {{{word(name)} {pin} {word(net)} {{{' '.join('{' + p + '}' for p in prefer)}}} "
                         f"{{{' '.join(word(s) for s in sibling_names)}}}}}\n")
        handle.write("}\nset eco_alternatives {\n")
        for (name, pin), copies in sorted(alternatives.items()):
            handle.write(f"  {{{word(name)} {pin} {{{' '.join('{' + word(c[0]) + ' ' + c[1] + '}' for c in copies)}}}}}\n")
        handle.write("}\nset eco_resets {\n")
        for name, pin, sibling_names in resets:
            handle.write(f"  {{{word(name)} {pin} {{{' '.join(word(s) for s in sibling_names)}}}}}\n")
        handle.write("}\n")

    print(f"rectify: {len(added_cells)} added cells, {len(cells)} patch cells "
          f"({len(copied)} copied from cones), {len(moves)} pins moved")


if __name__ == "__main__":
    main()
