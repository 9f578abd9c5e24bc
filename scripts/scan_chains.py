#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py  Scan chains traced from scan_in to scan_out pads
# ===========================================================================

import argparse
import re
import sys

from netlist import NetlistError, connectivity, read_directions, read_netlist

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
INVERTING = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
IN_PAD = "sg13g2_IOPadIn"
OUT_PAD = "sg13g2_IOPadOut30mA"


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

def scan_ends(net, instances, loads, inverted=False, seen=None):
    """Scan inputs and other loads behind a net, through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    for name, pin in loads.get(net, []):
        if name.startswith("="):
            found += scan_ends(name[1:], instances, loads, inverted, seen)
            continue
        cell, pins = instances[name]
        if PASS_THROUGH.match(cell) and pin == "A":
            output = pins.get("Y") or pins.get("X")
            if output:
                found += scan_ends(output, instances, loads, inverted ^ bool(INVERTING.match(cell)), seen)
        else:
            found.append((name, pin, inverted))
    return found


def pad_net(instances, cell, port, pin):
    for name, (master, pins) in instances.items():
        if master == cell and pins.get("pad") == port:
            if pin not in pins:
                raise NetlistError(f"pad {name} on {port} has no {pin} net")
            return name, pins[pin]
    raise NetlistError(f"no {cell} on port {port}")


def trace(instances, loads, index):
    port_in = f"scan_in[{index}]"
    port_out = f"scan_out[{index}]"
    _, net = pad_net(instances, IN_PAD, port_in, "p2c")
    out_pad, out_net = pad_net(instances, OUT_PAD, port_out, "c2p")
    flops = []
    inverted = False
    visited = set()
    while True:
        ends = scan_ends(net, instances, loads, inverted)
        scan_pins = [end for end in ends if end[1] == "SCD" and SCAN_FLOP.match(instances[end[0]][0])]
        if len(scan_pins) > 1:
            raise NetlistError(f"chain {index}: net {net} feeds {len(scan_pins)} scan inputs "
                               f"({scan_pins[0][0]}, {scan_pins[1][0]})")
        if scan_pins:
            flop, _, inverted = scan_pins[0]
            if flop in visited:
                raise NetlistError(f"chain {index}: loop at {flop}")
            visited.add(flop)
            flops.append(flop)
            net = instances[flop][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {index}: {flop} drives nothing from Q")
            continue
        # the chain leaves the core through a gate with test_mode to the pad
        for name, pin, parity in ends:
            cell, pins = instances[name]
            if not re.match(r"sg13g2_and2_\d+$", cell):
                continue
            behind = scan_ends(pins.get("X", ""), instances, loads, parity)
            if any(end[0] == out_pad and end[1] == "c2p" for end in behind):
                parity = [end[2] for end in behind if end[0] == out_pad][0]
                return {"flops": flops, "inverted": parity, "gate": name}
        raise NetlistError(f"chain {index}: breaks after {len(flops)} flops at net {net}, "
                           f"which reaches neither a scan input nor {port_out}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--top", default="zuera")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    try:
        directions = read_directions(args.cells)
        instances, aliases = read_netlist(args.netlist, args.top)
        loads, _ = connectivity(instances, aliases, directions)
        scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
        chains = [trace(instances, loads, index) for index in range(args.chains)]
    except (NetlistError, OSError) as error:
        print(f"SCAN TRACE FAIL  {error}")
        return 1

    chained = set()
    for chain in chains:
        chained.update(chain["flops"])
    with open(args.table, "w") as table:
        table.write("chain\tlength\tinverted\tfirst\tlast\n")
        for index, chain in enumerate(chains):
            table.write(f"{index}\t{len(chain['flops'])}\t{int(chain['inverted'])}\t"
                        f"{chain['flops'][0] if chain['flops'] else '-'}\t{chain['flops'][-1] if chain['flops'] else '-'}\n")
    with open(args.plusargs, "w") as plusargs:
        for index, chain in enumerate(chains):
            plusargs.write(f"+length{index}={len(chain['flops'])} +inverted{index}={int(chain['inverted'])}\n")

    for index, chain in enumerate(chains):
        print(f"chain {index}: {len(chain['flops']):5d} flops, {'inverted' if chain['inverted'] else 'not inverted'}, "
              f"ends at {chain['flops'][-1] if chain['flops'] else 'nothing'}")
    outside = scan_flops - chained
    print(f"{len(chained)} of {len(scan_flops)} scan flops on the chains")
    if outside:
        print(f"SCAN TRACE FAIL  {len(outside)} scan flops on no chain, such as {sorted(outside)[0]}")
        return 1
    if any(not chain["flops"] for chain in chains):
        print("SCAN TRACE FAIL  a chain holds no flop")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
