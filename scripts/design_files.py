#!/usr/bin/env python3
"""Print a field of design.json in the form that make reads."""

import argparse
import glob
import json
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
    ihp_prefix = IHP_WRAPPERS + "/"
    first = next((index for index, name in enumerate(files) if name.startswith(ihp_prefix)), len(files))
    wrappers = sorted(glob.glob(SKY130_WRAPPERS + "/*.sv"))
    rest = [name for name in files[first:] if not name.startswith(ihp_prefix)]
    return files[:first] + wrappers + rest


def bench_runs(design, names):
    runs = field(design, "bench.plusargs")
    if names != "all":
        picked = names.split(",")
        runs = [run for run in runs if run.split("=", 1)[1] in picked]
    if not runs:
        sys.exit(f"design.json: no bench run named {names}")
    return runs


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
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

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
