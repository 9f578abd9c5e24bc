#!/usr/bin/env python3
# ===========================================================================
# unknown_probe.py  Probe of unknown registers and ports in netlist runs
# ===========================================================================
"""Writes a bench module that lists the netlist's unknown registers and ports."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from netlist import NetlistError, read_netlist  # noqa: E402

REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


def reference(bench, dut, name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"{bench}.{dut}.{name}"
    return f"{bench}.{dut}.\\{name} "


def output_ports(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise NetlistError(f"no module {top} in {path}")
    return re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", match.group(1), re.M)


def parse_force(text, instances):
    match = re.fullmatch(r"(.+)/(\w+)=([01])", text)
    if not match:
        raise NetlistError(f"--force {text}: give INSTANCE/PIN=0 or 1")
    name, pin, value = match.groups()
    if name not in instances:
        raise NetlistError(f"--force {text}: no instance {name} in the netlist")
    return name, pin, value


# ---------------------------------------------------------------------------
# Bench module
# ---------------------------------------------------------------------------

def probe_text(args, registers, gates, ports, forces):
    rule = "// " + "=" * 75
    lines = [
        rule,
        f"// {os.path.basename(args.out)}  Unknown registers and ports, from unknown_probe.py",
        rule,
        "",
        "`timescale 1ns/1ps",
        "",
        "module unknown_probe (",
        "  input logic clk,",
        "  input logic rst_n",
        ");",
        "",
        f"  int after = {args.after};",
        "  bit armed = 1'b0;",
        f"  int port_unknown [{len(ports)}];",
        "",
    ]

    lines += ["  // bench fault"] if forces else []
    for name, pin, value in forces:
        lines += [
            "  initial begin",
            f"    force {reference(args.bench, args.dut, name)}.{pin} = 1'b{value};",
            f"    $display(\"UNKNOWN PROBE forces {name}/{pin} to {value}\");",
            "  end",
            "",
        ]

    lines += [
        "  function automatic void report(input string when);",
        "    int registers = 0;",
        "    int gates = 0;",
    ]
    for name in registers:
        lines += [
            f"    if ($isunknown({reference(args.bench, args.dut, name)}.Q)) begin",
            "      registers++;",
            f"      $display(\"UNKNOWN %s register {name}\", when);",
            "    end",
        ]
    for name in gates:
        lines += [
            f"    if ($isunknown({reference(args.bench, args.dut, name)}.{args.gate_state})) begin",
            "      gates++;",
            f"      $display(\"UNKNOWN %s clock gate {name}\", when);",
            "    end",
        ]
    lines += [
        f"    $display(\"UNKNOWN %s: %0d of {len(registers)} registers, %0d of {len(gates)} clock gates\","
        " when, registers, gates);",
        "  endfunction",
        "",
        "  // ports unknown at arming, at the end and at any change between",
        "  function automatic void check_ports(input string when);",
    ]
    for index, port in enumerate(ports):
        ref = reference(args.bench, args.dut, port)
        lines += [
            f"    if ($isunknown({ref}) && port_unknown[{index}]++ == 0)",
            f"      $display(\"UNKNOWN port {port} is %b %s at %0.3f ns\", {ref}, when, $realtime);",
        ]
    lines += ["  endfunction", ""]
    for port in ports:
        lines += [
            f"  always @({reference(args.bench, args.dut, port)})",
            "    if (armed)",
            "      check_ports(\"after reset\");",
        ]
    lines += [
        "",
        "  // first release of rst_n, then a number of clock cycles",
        "  initial begin",
        "    wait (rst_n === 1'b0);",
        "    wait (rst_n === 1'b1);",
        "    $display(\"UNKNOWN PROBE rst_n released at %0.3f ns\", $realtime);",
        "    repeat (after)",
        "      @(posedge clk);",
        "    armed = 1'b1;",
        "    report($sformatf(\"%0d cycles after reset\", after));",
        "    check_ports(\"after reset\");",
        "  end",
        "",
        "  final begin",
        "    automatic int ports = 0;",
        "    report(\"at the end\");",
        "    if (armed)",
        "      check_ports(\"at the end\");",
    ]
    for index, port in enumerate(ports):
        lines += [f"    ports += port_unknown[{index}] != 0;"]
    lines += [
        f"    $display(\"UNKNOWN ports: %0d of {len(ports)} unknown after reset\", ports);",
        "  end",
        "",
        "endmodule",
        "",
        f"bind {args.bench} unknown_probe u_unknown_probe (",
        f"  .clk   ({args.clock}),",
        f"  .rst_n ({args.reset})",
        ");",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="zuera")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--after", type=int, default=16)
    parser.add_argument("--gate-state", default="int_fwire_int_GATE",
                        help="the clock gate model's latch net")
    parser.add_argument("--force", action="append", default=[], metavar="INSTANCE/PIN=VALUE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        instances, _ = read_netlist(args.netlist, args.top)
        ports = output_ports(args.netlist, args.top)
        forces = [parse_force(text, instances) for text in args.force]
    except (NetlistError, OSError) as error:
        print(f"unknown_probe: {error}")
        return 1

    registers = sorted(name for name, (cell, _) in instances.items() if REGISTER.match(cell))
    gates = sorted(name for name, (cell, _) in instances.items() if CLOCK_GATE.match(cell))
    if not registers or not ports:
        print(f"unknown_probe: {args.netlist} gives {len(registers)} registers and {len(ports)} output ports")
        return 1
    with open(args.out, "w") as out:
        out.write(probe_text(args, registers, gates, ports, forces))
    print(f"unknown_probe: {len(registers)} registers, {len(gates)} clock gates, {len(ports)} output ports"
          + (f", {len(forces)} forced pins" if forces else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
