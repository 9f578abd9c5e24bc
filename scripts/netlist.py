# ===========================================================================
# netlist.py  Flat gate-level netlist reader and cell pin directions
# ===========================================================================

import re


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell pins
# ---------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=[;)]|\b(?:input|output|inout)\b)",
                                    match.group(2)):
                for name in decl.group(2).replace(",", " ").split():
                    pins[name] = decl.group(1)
    return directions


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0][1:]
    return text


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise NetlistError(f"no module {top} in {path}")
    instances = {}
    aliases = []
    statements = match.group(1).split(";")
    for number, statement in enumerate(statements[1:], 2):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s?|[\w\[\]']+)$", statement + " ")
        if assign:
            aliases.append((net_name(assign.group(2)), net_name(assign.group(1))))
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise NetlistError(f"unparsed statement {number} of {top}: {statement[:80]}")
        cell, name, body = head.group(1), head.group(2).lstrip("\\"), head.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)", body):
            value = pin.group(2).strip()
            if value and not value.startswith("{"):
                pins[pin.group(1)] = net_name(value)
        instances[name] = (cell, pins)
    return instances, aliases


def connectivity(instances, aliases, directions):
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        cell_pins = directions.get(cell)
        for pin, net in pins.items():
            if cell_pins is None or pin not in cell_pins:
                continue
            if cell_pins[pin] == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for source, target in aliases:
        loads.setdefault(source, []).append(("=" + target, "A"))
    return loads, drivers
