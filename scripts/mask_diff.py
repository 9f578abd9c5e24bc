#!/usr/bin/env python3
# ===========================================================================
# mask_diff.py  Layer-by-layer mask comparison of two layouts
# ===========================================================================

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import shlex
import signal
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
TEXT_KEY = "text"


class MaskError(Exception):
    pass


class UsageParser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"mask_diff: {message}")
        print("MASKS FAIL")
        sys.exit(2)


# ---------------------------------------------------------------------------
# Kit layer table
# ---------------------------------------------------------------------------

class Kit:
    def __init__(self, properties_path, map_path):
        self.numbers = {}
        self.names = {}
        self.purposes = {}
        self.stack = []
        self.read_properties(properties_path)
        self.read_map(map_path)

    def read_properties(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise MaskError(f"kit layer properties {path}: {error}")
        for entry in root.iter("properties"):
            full_name = (entry.findtext("name") or "").strip()
            match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if not full_name or not match:
                continue
            name = full_name.split(".")[0]
            number, datatype = int(match.group(1)), int(match.group(2))
            self.add(name, number, path)
            self.purposes.setdefault((number, datatype), full_name)
        if not self.numbers:
            raise MaskError(f"kit layer properties {path}: no layers")

    def read_map(self, path):
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise MaskError(f"kit layer map {path}: {error}")
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or line.lstrip().startswith("#"):
                continue
            name, roles, number = fields[0], set(fields[1].split(",")), fields[2]
            if not number.isdigit() or not roles & {"NET", "VIA"}:
                continue
            self.add(name, int(number), path)
            if name not in self.stack:
                self.stack.append(name)
        if not self.stack:
            raise MaskError(f"kit layer map {path}: no metal or via layers")

    def add(self, name, number, path):
        if self.numbers.get(name, number) != number:
            raise MaskError(f"{path}: {name} is GDS {number} here and GDS {self.numbers[name]} elsewhere in the kit")
        self.numbers[name] = number
        self.names.setdefault(number, name)

    def label(self, pair):
        if pair in self.purposes:
            return self.purposes[pair]
        return f"{self.names.get(pair[0], 'unknown')}.{pair[1]}"

    def resolve(self, names):
        numbers = {}
        for name in names:
            if name not in self.numbers:
                folded = [known for known in self.numbers if known.lower() == name.lower()]
                if len(folded) != 1:
                    raise MaskError(f"unknown layer name {name} (not in the kit's layer map)")
                name = folded[0]
            if name not in self.stack:
                raise MaskError(f"{name} (GDS {self.numbers[name]}) is not a metal or via layer "
                                f"({self.stack[0]} to {self.stack[-1]}); its masks must stay equal")
            numbers[self.numbers[name]] = name
        return numbers


# ---------------------------------------------------------------------------
# Layout input
# ---------------------------------------------------------------------------

class Side:
    def __init__(self, role, path):
        self.role = role
        self.path = path
        if not os.path.isfile(path):
            raise MaskError(f"{role} layout {path}: no such file")
        if not os.access(path, os.R_OK):
            raise MaskError(f"{role} layout {path}: not readable")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskError(f"{role} layout {path}: unreadable ({str(error).split(' in Layout.read')[0]})")
        tops = self.layout.top_cells()
        if not tops:
            raise MaskError(f"{role} layout {path}: no top cell")
        if len(tops) > 1:
            names = ", ".join(cell.name for cell in tops[:6])
            raise MaskError(f"{role} layout {path}: {len(tops)} top cells ({names})")
        self.top = tops[0]
        if self.top.bbox().empty():
            raise MaskError(f"{role} layout {path}: top cell {self.top.name} is empty")

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise MaskError(f"{role} layout {path}: layer {info} has no GDS number")
            if not self.top.begin_shapes_rec(index).at_end():
                self.layers[(info.layer, info.datatype)] = index

    def region(self, pair, store):
        return db.Region(self.top.begin_shapes_rec(self.layers[pair]), store)

    def texts(self, pair, store):
        return db.Texts(self.top.begin_shapes_rec(self.layers[pair]), store)


# ---------------------------------------------------------------------------
# Formatting
# ---------------------------------------------------------------------------

class Output:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def box_text(box, dbu):
    if box.empty():
        return "(none)"
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"


def area_text(area, dbu):
    return f"{area * dbu * dbu:.3f} um2"


def polygons_text(count):
    return f"{count} polygon" if count == 1 else f"{count} polygons"


def first_polygons(region, limit):
    polygons = []
    for polygon in region.each():
        polygons.append(polygon)
        if len(polygons) >= 20000:
            break
    polygons.sort(key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left, polygon.bbox().top))
    return polygons[:limit]


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare_labels(old, new, pair, store):
    old_texts = old.texts(pair, store)
    new_texts = new.texts(pair, store)
    counts = (old_texts.count(), new_texts.count())
    if counts == (0, 0):
        return counts, 0, 0

    # Texts are compared as 2x2 dbu boxes that carry their string as a property.
    old_marks = old_texts.polygons(1, TEXT_KEY)
    new_marks = new_texts.polygons(1, TEXT_KEY)
    lost = old_marks.not_(new_marks, db.Region.SamePropertiesConstraint).count()
    gained = new_marks.not_(old_marks, db.Region.SamePropertiesConstraint).count()
    return counts, lost, gained


def compare_pair(old, new, pair, named, limit, store):
    dbu = old.layout.dbu
    old_region = old.region(pair, store)
    new_region = new.region(pair, store)
    counts = (old_region.count(), new_region.count())
    label_counts, lost, gained = compare_labels(old, new, pair, store)
    details = []
    failure = None

    if not named:
        difference = old_region ^ new_region
        if not difference.is_empty():
            failure = (f"XOR {polygons_text(difference.count())}, {area_text(difference.area(), dbu)}, "
                       f"bbox {box_text(difference.bbox(), dbu)} um")
            details += [f"  {box_text(polygon.bbox(), dbu)}  {area_text(polygon.area(), dbu)}"
                        for polygon in first_polygons(difference, limit)]
        if lost or gained or label_counts[0] != label_counts[1]:
            failure = (failure + "; " if failure else "") + \
                f"labels {label_counts[0]} -> {label_counts[1]}, {lost} lost, {gained} gained"
        result = "equal" if failure is None else "DIFFERENT"
        return counts, label_counts, result, failure, details

    # Merged polygons that touch the difference count as removed (old) and added (new).
    old_merged = old_region.merged()
    new_merged = new_region.merged()
    difference = old_merged ^ new_merged
    added = new_merged.interacting(difference)
    removed = old_merged.interacting(difference)
    for sign, title, region in (("+", "added", added), ("-", "removed", removed)):
        if region.is_empty():
            continue
        details.append(f"  {title} {polygons_text(region.count())}, {area_text(region.area(), dbu)}, "
                       f"bbox {box_text(region.bbox(), dbu)} um")
        details += [f"  {sign} {box_text(polygon.bbox(), dbu)}  {area_text(polygon.area(), dbu)}  "
                    f"{polygon.num_points()} points" for polygon in first_polygons(region, limit)]
    if lost or gained:
        details.append(f"  labels {label_counts[0]} -> {label_counts[1]}, {lost} moved or lost, {gained} gained")
    if difference.is_empty() and not lost and not gained:
        result = "equal"
    else:
        result = f"+{added.count()} -{removed.count()}"
    return counts, label_counts, result, failure, details


# Workers are forked after both layouts are read and share them.
WORK = {}


def compare_job(pair):
    started = time.time()
    if "store" not in WORK:
        WORK["store"] = db.DeepShapeStore()
        WORK["store"].threads = 1
    try:
        result = compare_pair(WORK["old"], WORK["new"], pair, pair[0] in WORK["changed"], WORK["list"],
                              WORK["store"])
    except Exception as error:
        raise RuntimeError(f"{pair[0]}/{pair[1]}: {type(error).__name__}: {error}")
    return (pair, time.time() - started) + result


def compare_all(pairs, workers):
    if workers <= 1 or len(pairs) <= 1:
        return {pair: compare_job(pair)[1:] for pair in pairs}
    # A worker that dies breaks the pool, which raises here instead of waiting.
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(workers, mp_context=context) as pool:
        jobs = [pool.submit(compare_job, pair) for pair in pairs]
        return {job[0]: job[1:] for job in (future.result() for future in jobs)}


def run(args, out):
    started = time.time()
    kit = Kit(args.layer_properties, args.layer_map)
    changed = kit.resolve(args.changed)

    old = Side("old", args.old)
    new = Side("new", args.new)
    out(f"old    {args.old}  top {old.top.name}  dbu {old.layout.dbu:g} um")
    out(f"new    {args.new}  top {new.top.name}  dbu {new.layout.dbu:g} um")
    if old.layout.dbu != new.layout.dbu:
        raise MaskError(f"database units differ: old {old.layout.dbu:g} um, new {new.layout.dbu:g} um")
    if old.top.name != new.top.name:
        out(f"note   top cells are named differently ({old.top.name}, {new.top.name})")
    named_text = " ".join(f"{name} ({number})" for number, name in sorted(changed.items(), key=lambda item: item[1]))
    out(f"change {named_text or 'none'}")
    absent = [name for number, name in changed.items()
              if not any(pair[0] == number for pair in list(old.layers) + list(new.layers))]
    if absent:
        out(f"note   named but on neither layout: {', '.join(absent)}")
    out(f"read   {time.time() - started:.1f} s")
    out()

    # Geometry of every pair on both sides
    pairs = sorted(set(old.layers) | set(new.layers))
    common = [pair for pair in pairs if pair in old.layers and pair in new.layers]
    WORK.update(old=old, new=new, changed=changed, list=args.list)
    compare_started = time.time()
    results = compare_all(common, args.threads)
    compare_time = time.time() - compare_started

    # Pair table
    out(f"{'Layer':<20} {'GDS':>7}  {'Kind':<7} {'Old polys':>10} {'New polys':>10} "
        f"{'Old labels':>10} {'New labels':>10} {'Time s':>7}  Result")
    failures = []
    sections = []
    for pair in pairs:
        label = kit.label(pair)
        kind = "changed" if pair[0] in changed else "fixed"
        gds = f"{pair[0]}/{pair[1]}"
        if pair not in results:
            side = "new" if pair not in new.layers else "old"
            failures.append(f"{label} ({gds}) missing in {side} layout")
            out(f"{label:<20} {gds:>7}  {kind:<7} {'-':>10} {'-':>10} {'-':>10} {'-':>10} {'-':>7}  "
                f"MISSING in {side}")
            continue
        seconds, counts, label_counts, result, failure, details = results[pair]
        out(f"{label:<20} {gds:>7}  {kind:<7} {counts[0]:>10} {counts[1]:>10} {label_counts[0]:>10} "
            f"{label_counts[1]:>10} {seconds:>7.1f}  {result}")
        if failure:
            failures.append(f"{label} ({gds}) not equal: {failure}")
        if details:
            sections.append((f"{label} ({gds}) {kind}", details))

    for title, details in sections:
        out()
        out(title)
        for line in details:
            out(line)

    out()
    out(f"pairs {len(pairs)}, changed layers {len(changed)}, failures {len(failures)}, "
        f"compare {compare_time:.1f} s with {max(1, args.threads)} workers, total {time.time() - started:.1f} s")
    for failure in failures:
        out(f"fail   {failure}")
    return 1 if failures else 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def parse(argv):
    parser = UsageParser(
        prog="mask_diff.py",
        description="Compare two layouts layer by layer on the flattened top cell.",
        epilog="Exit status: 0 masks pass, 1 masks differ, 2 bad input, 3 crash or time-out.")
    parser.add_argument("--old", required=True, help="released layout (GDS)")
    parser.add_argument("--new", required=True, help="revised layout (GDS)")
    parser.add_argument("--changed", nargs="*", default=[], metavar="LAYER",
                        help="metal or via layers allowed to change, by kit name (Metal5 Via4)")
    parser.add_argument("--report", help="copy of the printed report")
    parser.add_argument("--list", type=int, default=5, help="polygons listed per difference")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one thread each")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds")
    parser.add_argument("--layer-properties", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
    parser.add_argument("--layer-map", default=os.path.join(KIT_TECH, "sg13g2.map"))
    return parser.parse_args(argv)


def finish(out, status, report):
    if report:
        try:
            out.write(report)
        except OSError as error:
            out(f"mask_diff: report {report}: {error}")
            status = status or 2
    out("MASKS PASS" if status == 0 else "MASKS FAIL")
    return status


def stopped(args, message):
    out = Output()
    out(f"mask_diff: {message}")
    return finish(out, 3, args.report)


def child(args):
    out = Output()
    try:
        status = run(args, out)
    except MaskError as error:
        out(f"mask_diff: {error}")
        status = 2
    except Exception as error:
        out(f"mask_diff: {type(error).__name__}: {error}")
        status = 3
    return finish(out, status, args.report)


def interrupted(number, frame):
    raise KeyboardInterrupt


def main(argv):
    args = parse(argv)

    # Run the comparison in its own process group so that a crash or a
    # time-out inside the geometry engine still ends with a verdict line, and
    # the workers go with it.
    sys.stdout.flush()
    pid = os.fork()
    if pid == 0:
        os.setpgid(0, 0)
        status = child(args)
        sys.stdout.flush()
        os._exit(status)

    try:
        os.setpgid(pid, pid)
    except OSError:
        pass
    signal.signal(signal.SIGTERM, interrupted)
    deadline = time.time() + args.timeout
    try:
        while True:
            done, status = os.waitpid(pid, os.WNOHANG)
            if done:
                break
            if time.time() > deadline:
                raise TimeoutError
            time.sleep(0.2)
    except (KeyboardInterrupt, TimeoutError) as reason:
        try:
            os.killpg(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        os.waitpid(pid, 0)
        if isinstance(reason, TimeoutError):
            return stopped(args, f"timed out after {args.timeout:g} s")
        return stopped(args, "interrupted")

    code = os.waitstatus_to_exitcode(status)
    if code < 0:
        return stopped(args, f"comparison ended by signal {-code}")
    return code


if __name__ == "__main__":
    # Under klayout -zz the options come in one variable: -rd options="--old A --new B".
    if "options" in globals():
        sys.exit(main(shlex.split(globals()["options"])))
    sys.exit(main(sys.argv[1:]))
