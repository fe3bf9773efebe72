#!/usr/bin/env python3
"""Print a field of design.json in the form that make reads."""

import argparse
import glob
import json
import os
import sys

IHP_WRAPPERS = "rtl/ihp"
SKY130_WRAPPERS = "rtl/sky130"


def field(design, path):
    value = design
    for key in path.split("."):
        if isinstance(value, list) and key.isdigit() and int(key) < len(value):
            value = value[int(key)]
        elif isinstance(value, dict):
            value = value.get(key)
        else:
            value = None
        if value is None:
            return []
    return value


def sky130_files(files):
    # The sky130 wrappers go where the first IHP wrapper stood, so that they
    # are still read ahead of the modules that use them.
    # A patched copy keeps both wrapper folders under its own root.
    def is_ihp(name):
        return os.path.dirname(name).endswith(IHP_WRAPPERS)

    first = next((index for index, name in enumerate(files) if is_ihp(name)), len(files))
    root = os.path.dirname(files[first])[:-len(IHP_WRAPPERS)] if first < len(files) else ""
    wrappers = sorted(glob.glob(os.path.join(root, SKY130_WRAPPERS, "*.sv")))
    rest = [name for name in files[first:] if not is_ihp(name)]
    return files[:first] + wrappers + rest


def bench_runs(design, names):
    runs = field(design, "bench.plusargs")
    if names != "all":
        picked = names.split(",")
        runs = [run for run in runs if run.split()[0].split("=", 1)[1] in picked]
    if not runs:
        sys.exit(f"design.json: no bench run named {names}")
    return runs


def relocated(design, folder):
    # A patched copy of the sources: every path that the copy holds is read
    # from it, and the bench reads its cases from there too.
    def move(name):
        copy = os.path.join(folder, name)
        return copy if os.path.exists(copy) else name

    design = json.loads(json.dumps(design))
    design["files"] = [move(name) for name in design["files"]]
    design["inc"] = [move(name) for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [move(name) for name in bench["files"]]
    bench["data"] = [move(name) for name in bench["data"]]
    cases = move("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = move(design[key])
    return design


def words(value):
    if isinstance(value, dict):
        return [f"{key}={item}" for key, item in value.items()]
    if isinstance(value, list):
        return [str(item) for item in value]
    return [str(value)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("field", nargs="?",
                        help="a dotted path such as top, files, defines, bench.files or clocks.0.period_ns")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--kit", choices=("ihp", "sky130"), default="ihp",
                        help="with files: the RTL of that kit, whose wrappers differ")
    parser.add_argument("--runs", metavar="NAMES",
                        help="the bench runs, all or a comma-separated list of test names, one a line")
    parser.add_argument("--relocate", metavar="FOLDER",
                        help="print the design with its paths moved into a patched copy in FOLDER")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    if args.relocate:
        if not os.path.isdir(args.relocate):
            sys.exit(f"no folder {args.relocate}")
        print(json.dumps(relocated(design, args.relocate), indent=2))
        return
    if args.runs:
        print("\n".join(bench_runs(design, args.runs)))
        return
    if not args.field:
        parser.error("give a field or --runs")

    value = field(design, args.field)
    if args.kit == "sky130":
        if args.field != "files":
            parser.error("--kit sky130 applies to files only")
        value = sky130_files(value)
    print(" ".join(words(value)))


if __name__ == "__main__":
    main()
