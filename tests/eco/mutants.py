#!/usr/bin/env python3
# ===========================================================================
# mutants.py  Single mutants of the forwarded clock stop, run on its bench
# ===========================================================================
"""Single mutants of the new and changed RTL lines, each run on the bench."""

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

KEYWORDS = {
    "assign", "always_ff", "always_comb", "posedge", "negedge", "or", "if", "else", "begin", "end",
    "logic", "input", "output", "module", "endmodule", "localparam", "case", "endcase", "default",
}

# Mutants that no input can reveal, by file, change and mutated line. The
# postamble count is read only while the synchronized bit is 1, and that
# stage comes out of the link reset at 0 for at least one edge, at which the
# count is cleared, so its reset value never reaches an output.
EQUIVALENT = {
    ("out_clock_stop.sv", "reset value lost", "idle_count <= idle_count;"): "postamble count cleared before it is read",
    ("out_clock_stop.sv", "reset constant 2'd0 -> 2'd1", "idle_count <= 2'd1;"): "postamble count cleared before it is read",
    ("out_clock_stop.sv", "reset constant 2'd0 -> 2'd3", "idle_count <= 2'd3;"): "postamble count cleared before it is read",
}

CONSTANT = re.compile(r"(\d+)'([bdh])([0-9a-fA-F]+)")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z_0-9]*(\[\d+\])?")


# ---------------------------------------------------------------------------
# Reading the design
# ---------------------------------------------------------------------------

def strip_comment(line):
    position = line.find("//")
    return line if position < 0 else line[:position]


def module_ports(rtl_dir):
    """Input port names of every module in the folder."""
    inputs = {}
    for name in os.listdir(rtl_dir):
        if not name.endswith(".sv"):
            continue
        text = open(os.path.join(rtl_dir, name)).read()
        for match in re.finditer(r"module\s+(\w+)\s*(#\s*\(.*?\))?\s*\((.*?)\);", text, re.S):
            ports = re.findall(r"input\s+(?:wire|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(3))
            inputs[match.group(1)] = set(ports)
    return inputs


def widths(text):
    """Declared widths of the signals of one file, one bit unless stated."""
    found = {}
    for match in re.finditer(r"logic\s+\[(\d+):(\d+)\]\s+([\w\s,]+?);", text):
        for name in match.group(3).split(","):
            found[name.strip()] = int(match.group(1)) - int(match.group(2)) + 1
    return found


def patch_lines(patch, path):
    """Numbers of the lines that the patch adds to one file, counted in the
    patched file, with lines that only change their spacing left out."""
    added, removed, current, number = {}, set(), None, 0
    for line in open(patch):
        if line.startswith("+++ "):
            current = line.split()[1].split("/", 1)[1]
            continue
        if line.startswith("--- ") or current != path:
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", line)
        if hunk:
            number = int(hunk.group(1))
        elif line.startswith("+"):
            added[number] = " ".join(line[1:].split())
            number += 1
        elif line.startswith("-"):
            removed.add(" ".join(line[1:].split()))
        elif line.startswith(" "):
            number += 1
    return {number for number, text in added.items() if text not in removed}


# ---------------------------------------------------------------------------
# Mutants of one line
# ---------------------------------------------------------------------------

def constant_variants(width, base, digits):
    value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
    top = (1 << int(width)) - 1
    results = []
    for new in ((value ^ 1) if int(width) == 1 else None, (value + 1) & top, (value - 1) & top):
        if new is not None and new != value and new not in results:
            results.append(new)
    return ["%s'%s%s" % (width, "b" if int(width) == 1 else "d", format(new, "b" if int(width) == 1 else "d"))
            for new in results]


def region(code):
    """The part of a line whose expression is mutated, as (start, end, kind)."""
    match = re.match(r"\s*(?:end\s+)?(?:else\s+)?if\s*\((.*)\)\s*(begin)?\s*$", code)
    if match:
        return match.start(1), match.end(1), "condition"
    match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*,?\s*$", code)
    if match:
        return match.start(2), match.end(2), "port:" + match.group(1)
    match = re.search(r"(<=|(?<![<>!=])=(?!=))(.*);", code)
    if match and not re.match(r"\s*(input|output|logic)\b", code):
        return match.start(2), match.end(2), "value"
    return None


def line_mutants(code, names_width, instance_inputs, in_reset):
    """(new code, description) for every mutant of one line of code."""
    spot = region(code)
    if spot is None:
        return []
    start, end, kind = spot
    text = code[start:end]
    if kind.startswith("port:") and kind[5:] not in instance_inputs and not kind[5:].isupper():
        return []
    results = []

    def put(new_text, what):
        new_code = code[:start] + new_text + code[end:]
        if new_code != code and all(new_code != other for other, _ in results):
            results.append((new_code, what))

    if kind == "condition":
        put("!(%s)" % text, "condition inverted")

    if in_reset and kind == "value":
        target = code[:code.index("<=")].strip()
        put(" " + target, "reset value lost")

    for match in CONSTANT.finditer(text):
        for variant in constant_variants(*match.groups()):
            put(text[:match.start()] + variant + text[match.end():],
                "%sconstant %s -> %s" % ("reset " if in_reset else "", match.group(0), variant))

    for match in re.finditer(r"~\s*(?=[A-Za-z_(])", text):
        put(text[:match.start()] + text[match.end():], "~ removed")
    for match in re.finditer(r"!(?!=)\s*(?=[A-Za-z_(])", text):
        put(text[:match.start()] + text[match.end():], "! removed")
    for match in re.finditer(r"(?<![|&])([|&])(?![|&=])", text):
        other = "&" if match.group(1) == "|" else "|"
        put(text[:match.start()] + other + text[match.end():], "%s -> %s" % (match.group(1), other))
    for match in re.finditer(r"(!=|==)", text):
        other = "==" if match.group(1) == "!=" else "!="
        put(text[:match.start()] + other + text[match.end():], "%s -> %s" % (match.group(1), other))
    for match in re.finditer(r"(?<=\s)\+(?=\s)", text):
        put(text[:match.start()] + "-" + text[match.end():], "+ -> -")

    # stuck bits of every signal read
    for match in IDENTIFIER.finditer(text):
        name = match.group(0)
        base = name.split("[")[0]
        if base in KEYWORDS or base.isupper() or "'" in text[max(0, match.start() - 3):match.start()]:
            continue
        if match.start() > 0 and (text[match.start() - 1].isdigit() or text[match.start() - 1] == "'"):
            continue
        width = 1 if "[" in name else names_width.get(base, 1)
        if width == 1:
            for value in "01":
                put(text[:match.start()] + "1'b" + value + text[match.end():], "%s stuck at %s" % (name, value))
        else:
            for bit in range(width):
                for value in "01":
                    parts = ["1'b" + value if index == bit else "%s[%d]" % (base, index)
                             for index in range(width - 1, -1, -1)]
                    put(text[:match.start()] + "{" + ", ".join(parts) + "}" + text[match.end():],
                        "%s[%d] stuck at %s" % (base, bit, value))
    return results


def file_mutants(path, lines_wanted, inputs):
    """Mutants of the wanted lines of one file, with the line number."""
    text = open(path).read()
    names_width = widths(text)
    lines = text.split("\n")
    instance = None
    in_reset = False
    found = []
    for number, line in enumerate(lines, 1):
        code = strip_comment(line)
        if re.match(r"\s*(\w+)\s+(#\s*\(|u_\w+\s*\()", code):
            instance = re.match(r"\s*(\w+)", code).group(1)
        if re.match(r"\s*\);", code):
            instance = None
        if re.search(r"if\s*\(\s*!\s*\w*rst_n\s*\)", code):
            in_reset = True
            continue
        if re.match(r"\s*end\s+else\b|\s*else\b", code):
            in_reset = False
        if lines_wanted is not None and number not in lines_wanted:
            continue
        if not code.strip() or re.match(r"\s*(input|output|logic|module)\b", code):
            continue
        instance_inputs = inputs.get(instance, set()) if instance else set()
        for new_code, what in line_mutants(code, names_width, instance_inputs, in_reset):
            found.append((number, line, new_code + line[len(code):], what))
    return found


# ---------------------------------------------------------------------------
# Running
# ---------------------------------------------------------------------------

# A mutant is caught when a run fails, does not end in BENCH PASS or hangs
# past the limit. The command is a template with {files} for the RTL list,
# the mutated file swapped in, and {run} for one +test name.
def bench_passed(output):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return "BENCH FAIL" not in output and bool(lines) and lines[-1].strip() == "BENCH PASS"


def run_once(command, files, run, log, limit):
    arguments = command.replace("{run}", run)
    words = []
    for word in shlex.split(arguments):
        words.extend(files if word == "{files}" else [word])
    started = time.time()
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=limit)
        output, passed = result.stdout, result.returncode == 0 and bench_passed(result.stdout)
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += "\nhung past %d s\n" % limit
        passed = False
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in words) + "\n" + output)
    return passed, time.time() - started


def judge(mutant, arguments, files):
    number, path, line_number, original, changed, what = mutant
    if (os.path.basename(path), what, changed.strip()) in EQUIVALENT:
        return "equivalent", EQUIVALENT[(os.path.basename(path), what, changed.strip())]
    folder = os.path.join(arguments.work, "%03d" % number)
    os.makedirs(folder, exist_ok=True)
    mutated = os.path.join(folder, os.path.basename(path))
    lines = open(path).read().split("\n")
    if lines[line_number - 1] != original:
        raise SystemExit("mutants: %s line %d changed under the run" % (path, line_number))
    lines[line_number - 1] = changed
    open(mutated, "w").write("\n".join(lines))
    mutant_files = [mutated if file == path else file for file in files]
    catching = []
    for run in arguments.runs:
        passed, _ = run_once(arguments.command, mutant_files, run, os.path.join(folder, run + ".log"), arguments.limit)
        if not passed:
            catching.append(run)
            if not arguments.all:
                break
    return ("caught", " ".join(catching)) if catching else ("survived", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--rtl-dir", required=True, help="folder of the patched RTL")
    parser.add_argument("--files", required=True, help="the RTL list of the bench, in order")
    parser.add_argument("--patch", required=True, help="the patch that made the folder")
    parser.add_argument("--new", default="out_clock_stop.sv", help="new file, mutated whole")
    parser.add_argument("--changed", default="regs.sv zuera_core.sv", help="files whose added lines are mutated")
    parser.add_argument("--command", required=True, help="simulation template with {files} and {run}")
    parser.add_argument("--runs", required=True, help="bench runs in the order they are tried")
    parser.add_argument("--work", required=True, help="folder for mutants and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=120, help="seconds before a run counts as hung")
    parser.add_argument("--all", action="store_true", help="try every run on each mutant, not only up to the first catch")
    arguments = parser.parse_args()
    arguments.runs = arguments.runs.split()
    files = arguments.files.split()

    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(os.path.join(arguments.work, "base"))

    # the unmutated design passes every run
    for run in arguments.runs:
        passed, seconds = run_once(arguments.command, files, run, os.path.join(arguments.work, "base", run + ".log"),
                                   arguments.limit)
        print("unmutated  %-10s %s  %.1f s" % (run, "pass" if passed else "FAIL", seconds))
        if not passed:
            print("mutants: the unmutated design fails run %s, see %s" % (run, os.path.join(arguments.work, "base")))
            return 1

    inputs = module_ports(arguments.rtl_dir)
    mutants = []
    sources = [(arguments.new, None)] + [(name, patch_lines(arguments.patch, "rtl/" + name))
                                         for name in arguments.changed.split()]
    for name, wanted in sources:
        path = os.path.join(arguments.rtl_dir, name)
        if path not in files:
            print("mutants: %s is not in the RTL list" % path)
            return 1
        if wanted is not None and not wanted:
            print("mutants: the patch adds no line to %s" % name)
            return 1
        found = file_mutants(path, wanted, inputs)
        if not found:
            print("mutants: no mutant made in %s" % name)
            return 1
        for line_number, original, changed, what in found:
            mutants.append((len(mutants) + 1, path, line_number, original, changed, what))

    started = time.time()
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {pool.submit(judge, mutant, arguments, files): mutant for mutant in mutants}
        for job in concurrent.futures.as_completed(jobs):
            verdicts[jobs[job][0]] = job.result()

    table = os.path.join(arguments.work, "mutants.tsv")
    survivors = 0
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["mutant", "file", "line", "change", "text", "verdict", "runs"])
        for number, path, line_number, original, changed, what in mutants:
            verdict, run = verdicts[number]
            survivors += verdict == "survived"
            writer.writerow([number, os.path.basename(path), line_number, what, changed.strip(), verdict, run])
            print("%3d  %-17s %4d  %-30s %-10s %s" % (number, os.path.basename(path), line_number, what[:30], verdict, run))
    equivalent = sum(verdict == "equivalent" for verdict, _ in verdicts.values())
    print("mutants: %d made, %d caught, %d equivalent, %d survived in %.0f s; table %s"
          % (len(mutants), len(mutants) - survivors - equivalent, equivalent, survivors, time.time() - started, table))
    if survivors:
        print("mutants: FAILED, %d mutants survived the runs %s" % (survivors, " ".join(arguments.runs)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
