#!/usr/bin/env python3
# ===========================================================================
# signatures.py  Random-pattern signatures of the nets of two netlists
# ===========================================================================

import random
import re

# Cells whose outputs start a signature: registers, latches, clock gates,
# pads and macros. Their names pair the two netlists.
SOURCE = re.compile(r"^(sg13g2_(s?dfrbp|dlh|dll|slgcp|lgcp|sighold|IOPad)|RM_IHPSG13_|bondpad_)")

# Drivers that only copy or delay their input; a matched net behind one of
# them is taken only when no other net carries the same function.
COPY = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd|dly)")


def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        constant = int(expression.strip())
        return [], lambda values, mask: mask if constant else 0
    code = compile(expression, "<liberty>", "eval")
    return names, lambda values, mask: eval(code, {}, values) & mask


class Signatures:
    def __init__(self, instances, directions, functions, patterns, seed):
        self.instances = instances
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.seed = seed
        self.compiled = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.drivers[net] = (name, pin)
        self.functions = functions
        self.values = {}

    def source(self, name, pin):
        generator = random.Random(f"{self.seed}/{name}/{pin.rstrip('_N')}")
        value = generator.getrandbits(self.patterns)
        return value ^ self.mask if pin.endswith("_N") else value

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = self.source("input", current)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            cell, pins = self.instances[name]
            if SOURCE.match(cell) or pin not in self.functions.get(cell, {}):
                self.values[current] = self.source(name, pin)
                stack.pop()
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[cell][pin])
            inputs, function = self.compiled[key]
            waiting = [pins[input] for input in inputs if pins.get(input) not in self.values]
            if any(pins.get(input) is None for input in inputs):
                raise KeyError(f"{name}: {cell} input unconnected")
            if waiting:
                stack.extend(waiting)
                continue
            values = {input: self.values[pins[input]] for input in inputs}
            self.values[current] = function(values, self.mask)
            stack.pop()
        return self.values[net]


def old_net_index(old, old_signatures):
    """Signature to the old nets that carry it, nets of copying cells last."""
    index = {}
    for net, (name, pin) in old_signatures.drivers.items():
        cell = old[name][0]
        if SOURCE.match(cell):
            continue
        value = old_signatures.net(net)
        index.setdefault(value, []).append((1 if COPY.match(cell) else 0, name, pin, net))
    for entries in index.values():
        entries.sort()
    return index
