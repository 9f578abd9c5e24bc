#!/usr/bin/env python3
# ===========================================================================
# design_json.py  Design file of the patched RTL copy
# ===========================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", required=True, help="patched copy of rtl/")
    parser.add_argument("--sdc", nargs="*", default=[], help="constraints added to the flow's list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # files of the copy, in the original order
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            files.append(name)
            continue
        moved = os.path.join(args.rtl, name[len("rtl/"):])
        if not os.path.isfile(moved):
            sys.exit(f"design_json: {moved} is missing from the patched copy")
        files.append(moved)

    # Modules that the patch adds are read ahead of the core, which
    # instantiates them, and the top.
    known = {os.path.basename(name) for name in design["files"]}
    added = sorted(name for name in os.listdir(args.rtl)
                   if name.endswith(".sv") and name not in known)
    core = os.path.join(args.rtl, "zuera_core.sv")
    if core not in files:
        sys.exit(f"design_json: {core} is not in the design's files")
    position = files.index(core)
    files[position:position] = [os.path.join(args.rtl, name) for name in added]

    design["files"] = files
    design["flow"]["sdc"] = design["flow"]["sdc"] + [
        name for name in args.sdc if name not in design["flow"]["sdc"]]

    with open(args.out + ".part", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".part", args.out)
    print(f"design_json: {len(files)} files, added {' '.join(added) or 'none'}")


if __name__ == "__main__":
    main()
