#!/usr/bin/env python3
"""Run the sign-offs side by side as far as their memory peaks allow."""

import argparse
import csv
import os
import shlex
import subprocess
import sys
import time

GB = 1024 ** 3
PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
PEAK_COLUMNS = ["name", "jobs", "peak_gb", "run", "note"]


def fail(message):
    sys.exit(f"signoff_queue: {message}")


class Signoff:
    def __init__(self, name, release, booked, estimate):
        self.name = name
        self.release = release
        self.booked = booked
        self.estimate = estimate
        self.process = None
        self.size = 0
        self.peak = 0
        self.started = None
        self.ended = None
        self.status = None
        self.verdict = "none"

    def booking(self):
        # A tree that has outgrown its recorded peak is booked at its
        # measured size, to avoid starting another beside it on old figures
        return max(self.booked, self.peak / GB)

    def passed(self):
        return self.verdict == "SIGNOFF PASS" and self.status == 0


def read_peaks(path, jobs):
    """Return {name: (peak GB, estimate)} of the rows at this -j, last row first."""
    peaks = {}
    if not os.path.exists(path):
        print(f"signoff_queue: no table of peaks at {path}, every sign-off is booked at the default", flush=True)
        return peaks
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in PEAK_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            try:
                row_jobs = int(row["jobs"])
                peak = float(row["peak_gb"])
            except (TypeError, ValueError):
                fail(f"{path}:{line}: jobs and peak_gb must be numbers")
            if row_jobs == jobs:
                estimate = (row["note"] or "").strip().lower().startswith("estimate")
                peaks[row["name"]] = (peak, estimate)
    return peaks


# Process trees
def process_table():
    """Return the parent and the resident bytes of every process."""
    parents = {}
    resident = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat", "rb") as handle:
                stat = handle.read()
        except OSError:
            continue

        # The command name may hold spaces and brackets, so the fields are
        # counted from the last closing bracket (state, ppid, ... rss is 22nd)
        fields = stat[stat.rindex(b")") + 2:].split()
        parents[int(entry)] = int(fields[1])
        resident[int(entry)] = int(fields[21]) * PAGE_BYTES
    return parents, resident


def tree_bytes(root, children, resident):
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += resident.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def available_bytes():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    return 0


def read_verdict(path):
    """The last line of a sign-off's log, if it is a verdict."""
    try:
        with open(path, "rb") as handle:
            handle.seek(0, os.SEEK_END)
            handle.seek(max(0, handle.tell() - 65536))
            lines = handle.read().decode(errors="replace").splitlines()
    except OSError:
        return "none"
    lines = [line for line in lines if line.strip()]
    if lines and lines[-1].startswith("SIGNOFF "):
        return " ".join(lines[-1].split()[:2])
    return "none"


def show_status(status):
    if status is None:
        return "not run"
    if status < 0:
        return f"signal {-status}"
    return str(status)


def clock(start):
    seconds = int(time.monotonic() - start)
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def write_memory(path, signoffs, jobs, stand_in):
    rows = []
    for signoff in signoffs:
        if signoff.process is None or signoff.ended is None:
            continue
        minutes = (signoff.ended - signoff.started) / 60
        source = "a stand-in" if stand_in else "make signoff"
        verdict = signoff.verdict if signoff.verdict != "none" else "no verdict"
        note = f"measured by {source} with {verdict} after {minutes:.0f} min"
        if signoff.verdict not in ("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF FAIL"):
            note = f"partial run {note}"
        rows.append([signoff.name, jobs, f"{signoff.peak / GB:.1f}", "", note])
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(PEAK_COLUMNS)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="+", help="configurations signoff/NAME.toml, started in this order")
    parser.add_argument("-j", "--jobs", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder of the logs and the sign-offs' own folders")
    parser.add_argument("--budget", type=float, required=True, help="GB")
    parser.add_argument("--peaks", required=True, help="CSV of recorded peaks")
    # One sign-off process of 4.5 to 6 GB and its DRC decks, from run 22,
    # where four side by side left 0.4 of 47 GB
    parser.add_argument("--estimate", type=float, default=12.0, help="GB booked where no peak is recorded")
    parser.add_argument("--command", default="signoff", help="the sign-off command")
    parser.add_argument("--stand-in", help="shell command run in place of the sign-off command, with its arguments")
    parser.add_argument("--releases", default="", help="NAME=RELEASE pairs")
    parser.add_argument("--define", action="append", default=[], metavar="NAME:VAR=VALUE",
                        help="a variable of one configuration, given to its sign-off as -D VAR=VALUE")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    args = parser.parse_args()

    releases = dict(pair.split("=", 1) for pair in args.releases.split() if "=" in pair)
    defines = {}
    for define in args.define:
        name, _, setting = define.partition(":")
        if name not in args.names or "=" not in setting:
            fail(f"--define {define}: not NAME:VAR=VALUE with NAME among the sign-offs")
        defines.setdefault(name, []).append(setting)
    peaks = read_peaks(args.peaks, args.jobs)
    signoffs = []
    for name in args.names:
        booked, estimate = peaks.get(name, (args.estimate, True))
        signoffs.append(Signoff(name, releases.get(name, "-"), booked, estimate))

    os.makedirs(args.out, exist_ok=True)
    memory_path = os.path.join(args.out, "memory.csv")
    start = time.monotonic()
    if args.stand_in:
        print(f"signoff_queue: stand-in in place of the sign-off command: {args.stand_in}", flush=True)

    # Start what fits, sample the trees, collect the ended
    waiting = list(signoffs)
    running = []
    most_in_use = 0
    least_available = available_bytes()
    reported_wait = None
    while waiting or running:
        while waiting:
            signoff = waiting[0]
            booked = sum(other.booking() for other in running)

            # One over the budget alone still runs, once nothing else does
            if running and booked + signoff.booked > args.budget:
                if reported_wait is not signoff:
                    print(f"{clock(start)} wait  {signoff.name} ({signoff.booked:.1f} GB): "
                          f"{booked:.1f} of {args.budget:g} GB booked", flush=True)
                    reported_wait = signoff
                break
            waiting.pop(0)

            arguments = ["run", f"signoff/{signoff.name}.toml", "-j", str(args.jobs),
                         "--out", os.path.join(args.out, signoff.name)]
            for setting in defines.get(signoff.name, []):
                arguments += ["-D", setting]
                print(f"{clock(start)} {signoff.name} takes -D {setting}", flush=True)
            if args.stand_in:
                command = ["sh", "-c", args.stand_in + ' "$@"', "stand-in"] + arguments
            else:
                command = shlex.split(args.command) + arguments
            signoff.started = time.monotonic()
            try:
                with open(os.path.join(args.out, f"{signoff.name}.log"), "wb") as log:
                    signoff.process = subprocess.Popen(command, stdin=subprocess.DEVNULL,
                                                       stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                signoff.ended = signoff.started
                print(f"{clock(start)} {signoff.name} could not start: {error}", flush=True)
                continue
            running.append(signoff)
            kind = "estimate" if signoff.estimate else "recorded"
            alone = " (over the budget, so alone)" if booked + signoff.booked > args.budget else ""
            print(f"{clock(start)} start {signoff.name} ({signoff.booked:.1f} GB {kind}): "
                  f"{booked + signoff.booked:.1f} of {args.budget:g} GB booked{alone}, "
                  f"{len(running)} running", flush=True)

        if not running:
            continue
        time.sleep(args.interval)

        # Sizes are taken before the ended are reaped, so that a tree's last
        # sample still counts
        parents, resident = process_table()
        children = {}
        for pid, parent in parents.items():
            children.setdefault(parent, []).append(pid)
        for signoff in running:
            signoff.size = tree_bytes(signoff.process.pid, children, resident)
            signoff.peak = max(signoff.peak, signoff.size)
        most_in_use = max(most_in_use, sum(signoff.size for signoff in running))
        least_available = min(least_available, available_bytes())

        for signoff in list(running):
            if signoff.process.poll() is None:
                continue
            running.remove(signoff)
            signoff.ended = time.monotonic()
            signoff.status = signoff.process.returncode
            signoff.verdict = read_verdict(os.path.join(args.out, f"{signoff.name}.log"))
            print(f"{clock(start)} end   {signoff.name}: exit {show_status(signoff.status)}, "
                  f"{signoff.verdict}, peak {signoff.peak / GB:.1f} GB", flush=True)
            write_memory(memory_path, signoffs, args.jobs, args.stand_in)
    write_memory(memory_path, signoffs, args.jobs, args.stand_in)

    # Logs, in the order given
    for signoff in signoffs:
        try:
            with open(os.path.join(args.out, f"{signoff.name}.log"), "rb") as log:
                sys.stdout.buffer.write(log.read())
        except OSError:
            pass
    sys.stdout.flush()

    # Verdicts
    print()
    print(f"Sign-offs at -j {args.jobs} within {args.budget:g} GB, {clock(start)} in all: "
          f"at most {most_in_use / GB:.1f} GB in use at once, "
          f"{least_available / GB:.1f} GB of the machine left at least.")
    print(f"Measured peaks are in {memory_path}.")
    rows = [["release", "configuration", "verdict", "exit", "peak GB", "booked GB"]]
    for signoff in signoffs:
        peak = f"{signoff.peak / GB:.1f}" if signoff.process else "-"
        booked = f"{signoff.booked:.1f}" + (" estimate" if signoff.estimate else "")
        rows.append([signoff.release, signoff.name, signoff.verdict,
                     show_status(signoff.status), peak, booked])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    return 0 if all(signoff.passed() for signoff in signoffs) else 1


if __name__ == "__main__":
    sys.exit(main())
