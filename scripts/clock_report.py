#!/usr/bin/env python3
"""Clock tree report of the routed block at both corners and in both modes."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
REGISTER_LINE = re.compile(
    r"registers (\d+) insertion_min (\S+) insertion_mean (\S+) insertion_max (\S+) skew (\S+)$")
MEMORY_LINE = re.compile(
    r"memory (\S+) clock (\S+) registers (\d+) earliest (\S+) lead (\S+)$")


def run_session(args, mode, sdc, corner):
    environment = dict(os.environ,
                       CLOCK_REPORT_MODE=mode, CLOCK_REPORT_CORNER=corner,
                       CLOCK_REPORT_SDC=sdc, CLOCK_REPORT_NETLIST=args.netlist,
                       CLOCK_REPORT_SPEF=args.spef, CLOCK_REPORT_TOP=args.top,
                       CLOCK_REPORT_MACROS=" ".join(args.macros), CLOCK_REPORT_SPARE_PREFIX=args.spare_prefix)
    command = args.sta.split() + [os.path.join(os.path.dirname(__file__), "clock_report.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True,
                            timeout=args.timeout)
    registers = None
    memories = {}
    done = False
    for line in result.stdout.splitlines():
        line = line.strip()
        if match := REGISTER_LINE.match(line):
            registers = [int(match[1])] + [float(value) for value in match.groups()[1:]]
        elif match := MEMORY_LINE.match(line):
            memories[match[1]] = (float(match[2]), int(match[3]), float(match[4]), float(match[5]))
        elif line == "done":
            done = True
    if result.returncode != 0 or not done or registers is None or not memories:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError(f"{mode} at {corner}: the timing session failed (exit {result.returncode})")
    return registers, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", default="dmsc")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="a timing mode and its constraints, e.g. func=constraints/dmsc_func.sdc")
    parser.add_argument("--min-lead-slow", type=float, default=0.8)
    parser.add_argument("--min-lead-fast", type=float, default=0.35)
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare flops, which see no clock edge")
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()
    minimum = {"slow": args.min_lead_slow, "fast": args.min_lead_fast}

    failures = []
    memory_count = None
    print(f"{'mode':6} {'corner':6} {'registers':>9} {'insertion min':>13} {'mean':>6} {'max':>6} {'skew':>6}")
    results = {}
    for entry in args.mode:
        mode, _, sdc = entry.partition("=")
        for corner in CORNERS:
            try:
                registers, memories = run_session(args, mode, sdc, corner)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                failures.append(str(error))
                continue
            results[(mode, corner)] = memories
            count, first, mean, last, skew = registers
            print(f"{mode:6} {corner:6} {count:9d} {first:13.3f} {mean:6.3f} {last:6.3f} {skew:6.3f}")
            if memory_count is not None and len(memories) != memory_count:
                failures.append(f"{mode} at {corner}: {len(memories)} memories, not {memory_count}")
            memory_count = len(memories)

    print()
    print(f"{'mode':6} {'corner':6} {'memory':32} {'clock':>6} {'registers':>9} {'earliest':>8} {'lead':>6}")
    for (mode, corner), memories in results.items():
        for name, (clock, count, earliest, lead) in sorted(memories.items()):
            verdict = ""
            if lead < minimum[corner]:
                verdict = f"  under {minimum[corner]:.2f}"
                failures.append(f"{name} in {mode} at {corner}: lead {lead:.3f} ns under {minimum[corner]:.2f} ns")
            print(f"{mode:6} {corner:6} {name:32} {clock:6.3f} {count:9d} {earliest:8.3f} {lead:6.3f}{verdict}")

    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("\nevery memory clock leads its driving registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
