# ===========================================================================
# eqcheck_job.py  Inputs and job file for a netlist equivalence run
# ===========================================================================

import argparse
import re
import shutil
from pathlib import Path


def strip_ports(text, names):
    """Turn output ports into inner wires, so that the netlist loses them."""
    for name in names:
        text = re.sub(rf"(\bmodule\s+\w+\s*\()([^;]*?)(\);)",
                      lambda found: found[1] + re.sub(rf"\s*\\?\b{name}\b\s*,?", " ", found[2]).rstrip().rstrip(",") + found[3],
                      text, count=1, flags=re.S)
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]+\]\s*)?\\?{name}\b)", r"\1wire\2", text, flags=re.M)
        if not count:
            raise SystemExit(f"the netlist has no output {name}")
    return text


def drop_cells(text, cells):
    """Remove the instances of cells that carry no logic, such as bond pads."""
    for cell in cells:
        text = re.sub(rf"^\s*{cell}\s+\S+\s*\(.*?\);\n", "", text, flags=re.M | re.S)
    return text


def tie_pins(text, ties, by_cell=False):
    """Put constants on pins of instances, or of every instance of a cell."""
    for tie in ties:
        place, value = tie.split("=")
        name, pin = place.rsplit("/", 1)
        pattern = re.escape(name).replace(r"\*", r"[^\s(]*")
        head = rf"^\s*{pattern}\s+\S+\s*\(" if by_cell else rf"\\?{pattern}\s+\("
        text, count = re.subn(rf"({head}(?:[^;]*?))\.{pin}\(([^()]|\([^()]*\))*\)",
                              lambda found: found[1] + f".{pin}(1'b{value})", text, flags=re.S | re.M)
        if not count:
            raise SystemExit(f"the netlist has no pin {place}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove", nargs="*", default=[])
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--drop", nargs="*", default=[])
    parser.add_argument("--tie", nargs="*", default=[])
    parser.add_argument("--tie-cells", nargs="*", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    options = parser.parse_args()

    folder = Path(options.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = Path(options.netlist).read_text()
    (inputs / "net.v").write_text(tie_pins(tie_pins(drop_cells(strip_ports(netlist, options.remove), options.drop), options.tie),
                             options.tie_cells, by_cell=True))
    shutil.copytree(Path(options.stages).resolve(), inputs / "stages", dirs_exist_ok=True)

    # an x of the RTL may then take any value that serves
    findings = inputs / "ref.findings"
    loose = findings.exists() and any(line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])
                                      for line in findings.read_text().splitlines())

    held = ", ".join(f"'{name}': {value}" for name, value in (pair.split("=") for pair in options.hold))
    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in options.libs.split())
    clocks = ", ".join(f"'{clock}'" for clock in options.clocks.split())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{held}}}",
        "control_rule: off",
        "hints: ['in/stages']",
        "report_json: report.json",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
