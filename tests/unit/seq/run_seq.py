#!/usr/bin/env python3
"""Sequencer unit test: RTL pixel bus, line starts and error pulses against the reference model."""

import argparse
import os
import random
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "seq")
sys.path.insert(0, os.path.join(ROOT, "model"))

import dmsc_model as model  # noqa: E402

KEY = model.KEY
FLUSH = model.FLUSH_LINES
BEATS = model.BEATS


# Stimulus records

class Stimulus:
    def __init__(self):
        self.records = []
        self.clock = 0
        self.geometry = None

    def expect_frames(self, *geometry):
        """(FRAME_LINES, LINE_PERIOD) of every frame the stimulus means to start."""
        self.geometry = list(geometry)

    def idle(self, count):
        if count > 0:
            self.records.append(("I", count))
            self.clock += count

    def reset(self, count):
        self.records.append(("R", count))
        self.clock += count

    def beat(self, data, user=0, last=0):
        self.records.append(("B", user, last, data & 0xFFFFFF))
        self.clock += 1

    def wait_until(self, clock):
        assert clock >= self.clock, "stimulus overlaps at clock %d" % clock
        self.idle(clock - self.clock)

    def packet(self, writes, last=True):
        self.beat(KEY, last=int(last and not writes))
        for index, (address, value) in enumerate(writes):
            self.beat(address << 16 | (value & 0xFFFF),
                      last=int(last and index == len(writes) - 1))

    def line(self, rng, start, user=False, kind=("normal",), stop=None):
        """A sensor line of random pixels from clock start, with an optional fault."""
        if kind[0] == "missing":
            return
        self.wait_until(start)
        beats, last_beat, skipped = BEATS, BEATS - 1, ()
        if kind[0] == "short":
            beats, last_beat = kind[1] + 1, kind[1]
        elif kind[0] == "long":
            beats, last_beat = kind[1], kind[1] - 1
        elif kind[0] == "no_last":
            last_beat = None
        elif kind[0] == "gap":
            skipped = range(kind[1], kind[1] + kind[2])
        for j in range(beats):
            if stop is not None and self.clock >= stop:
                return
            if j in skipped:
                self.idle(1)
                continue
            if kind[0] == "key" and j == kind[1]:
                self.beat(KEY, last=1)
                continue
            self.beat(rng.getrandbits(24), user=int(user and j == 0), last=int(j == last_beat))

    def frame(self, rng, start, lines, period, faults=None, stop=None):
        faults = faults or {}
        for y in range(lines):
            if stop is not None and start + y * period >= stop:
                return
            line_stop = start + (y + 1) * period if y + 1 < lines else None
            if stop is not None:
                line_stop = stop if line_stop is None else min(line_stop, stop)
            self.line(rng, start + y * period, user=(y == 0), kind=faults.get(y, ("normal",)),
                      stop=line_stop)

    def text(self):
        out = []
        for record in self.records:
            if record[0] == "B":
                out.append("B %d %d %06x" % record[1:])
            else:
                out.append("%s %d" % record)
        return "\n".join(out) + "\n"


def blanking_end(start, lines, period):
    return start + (lines + FLUSH - 1) * period + BEATS + model.K


def frame_end(start, lines, period):
    return blanking_end(start, lines, period) + 8


# Scenarios

def basic(rng):
    s = Stimulus()
    s.reset(4)
    s.idle(3)
    start = s.clock
    s.frame(rng, start, 16, 1024)
    start = blanking_end(start, 16, 1024)
    s.frame(rng, start, 16, 1024)
    s.wait_until(frame_end(start, 16, 1024))
    return s


def config(rng):
    s = Stimulus()
    s.reset(4)
    # A packet on the first beat taken after reset is refused, and its beats
    # are dropped with frame errors. The same packet after an idle clock is taken.
    s.idle(2)
    s.packet([(3, 100), (2, 1030), (1, 20)])
    s.idle(1)
    s.packet([(3, 100), (2, 1030), (1, 20)])
    s.idle(5)
    start = s.clock
    s.frame(rng, start, 20, 1030)
    # packets in the flush lines take effect at the next frame
    s.wait_until(start + 22 * 1030)
    s.packet([(3, 4095), (3, 7), (4, 1)])       # later write wins
    s.idle(1)
    s.packet([(1, 16), (5, 3)])                  # unknown address
    s.packet([(1, 18)])                          # not a multiple of 4
    s.packet([(1, 12)])                          # too small
    s.packet([(1, 8196)])                        # too large
    s.packet([(2, 1023)])                        # too short a period
    s.packet([(3, 4096)])                        # black level too large
    s.packet([(1, 16), (2, 1024)], last=False)   # idle before TLAST
    s.idle(2)
    s.packet([])                                 # key alone
    s.packet([(4, 9)] * 15)                      # sixteen beats with TLAST
    s.packet([(4, 10)] * 15, last=False)         # sixteen beats without TLAST
    s.beat(0x123456)                             # dropped after the rejection
    s.beat(KEY)                                  # no boundary before it
    s.beat(0x040005, last=1)
    s.idle(3)
    s.packet([(1, 8192)])
    s.packet([(1, 16), (2, 1024)])
    s.idle(10)
    start = blanking_end(start, 20, 1030)
    s.wait_until(start - 1)
    s.beat(0, user=1)                            # one clock early
    s.frame(rng, start, 16, 1024, {5: ("key", 0), 6: ("key", 700)})  # pixel data in a frame
    s.wait_until(frame_end(start, 16, 1024))
    # a start of frame inside a packet rejects it and is accepted
    s.packet([(3, 50), (3, 60)], last=False)
    start = s.clock
    s.frame(rng, start, 16, 1024)
    s.wait_until(frame_end(start, 16, 1024))
    s.expect_frames((20, 1030), (16, 1024), (16, 1024))
    return s


def lines(rng):
    s = Stimulus()
    s.reset(3)
    s.idle(3)
    s.packet([(2, 1100), (3, 9)])
    s.idle(1)
    start = s.clock
    faults = {1: ("short", 600), 2: ("long", 1030), 3: ("gap", 300, 5), 4: ("no_last",),
              5: ("missing",), 6: ("short", 0), 7: ("short", 1022), 8: ("gap", 0, 1),
              9: ("gap", 1023, 1), 15: ("long", 1100)}
    for y in range(16):
        s.line(rng, start + y * 1100, user=(y == 0), kind=faults.get(y, ("normal",)))
        if y == 10:
            # stray beats in the horizontal blanking
            s.beat(0x111111)
            s.beat(0x222222, user=1, last=1)
        if y == 11:
            s.wait_until(start + 12 * 1100 - 3)
            s.beat(0x333333, user=1)
    # a late last line runs past the span
    s.wait_until(start + 15 * 1100 + 1100)
    for j in range(8):
        s.beat(rng.getrandbits(24), last=int(j == 7))
    s.wait_until(blanking_end(start, 16, 1100) - 3)
    s.beat(0, user=1)
    s.idle(1)
    start = s.clock + 1
    s.wait_until(start)
    s.frame(rng, start, 16, 1100, {0: ("short", 0)})
    s.wait_until(frame_end(start, 16, 1100))
    s.expect_frames((16, 1100), (16, 1100))
    return s


def resets(rng):
    s = Stimulus()
    s.reset(2)
    start = s.clock + 2
    s.idle(2)
    s.frame(rng, start, 16, 1024)
    s.wait_until(start + 20 * 1024)
    s.reset(2)                                   # in the flush lines
    s.beat(0, user=1)                            # ignored
    s.beat(0, user=1)                            # ignored
    start = s.clock
    s.frame(rng, start, 16, 1024, stop=start + 3 * 1024 + 77)
    s.reset(2)                                   # mid-line
    s.idle(3)
    s.packet([(3, 33), (4, 700)], last=False)
    s.reset(3)                                   # mid-packet
    s.idle(3)
    s.packet([(3, 44)])
    start = s.clock + 1
    s.wait_until(start)
    s.frame(rng, start, 16, 1024, stop=start + 2 * 1024 + 1)
    s.reset(5)
    s.beat(KEY)                                  # ignored
    s.beat(0x030000 | 5)                         # ignored
    s.beat(KEY, last=1)                          # first beat taken, never a packet
    s.packet([(3, 6)])
    start = s.clock
    s.frame(rng, start, 16, 1024, stop=start + 1024 + 1021)
    s.reset(1)                                   # shorter than the minimum, still clears
    s.idle(20)
    s.expect_frames(*[(16, 1024)] * 4)
    return s


def long_period(rng):
    s = Stimulus()
    s.reset(2)
    s.idle(3)
    s.packet([(2, 65535), (1, 16), (3, 4095)])
    start = s.clock
    s.frame(rng, start, 16, 65535, {3: ("long", 1500)})
    s.wait_until(blanking_end(start, 16, 65535) - 1)
    s.beat(0, user=1)                            # one clock early
    s.idle(1)
    s.packet([(2, 1024), (3, 0)])
    start = s.clock
    s.frame(rng, start, 16, 1024)
    s.wait_until(frame_end(start, 16, 1024))
    s.expect_frames((16, 65535), (16, 1024))
    return s


def release_into(s, rng, tail):
    """Two reset clocks that end so that tail[0] is the first beat taken, then the tail with TLAST."""
    s.reset(2)
    s.beat(rng.getrandbits(24))                  # ignored
    s.beat(rng.getrandbits(24))                  # ignored
    for index, word in enumerate(tail):
        s.beat(word, last=int(index == len(tail) - 1))


def reset_in_line(rng):
    """Reset released in mid-line with the key as the first beat taken."""
    s = Stimulus()
    writes = [(1, 20), (2, 1030), (3, 100), (4, 500)]
    words = [address << 16 | value for address, value in writes]
    short_tail = [KEY] + words
    long_tail = [KEY] + (words * 4)[:15]
    s.reset(2)
    s.idle(3)

    # The tail of line 5 would be a legal packet of five beats. It is pixel
    # data between frames, so the next frame runs at the reset values.
    start = s.clock
    s.frame(rng, start, 16, 1024, stop=start + 5 * 1024 + BEATS - len(short_tail) - 4)
    release_into(s, rng, short_tail)
    s.line(rng, start + 6 * 1024)
    start += 8 * 1024
    s.frame(rng, start, 16, 1024)

    # the same writes as a packet in blanking are taken
    s.wait_until(blanking_end(start, 16, 1024) - 40)
    s.packet(writes)
    start = blanking_end(start, 16, 1024)
    s.wait_until(start)

    # sixteen beats from the key to TLAST, the longest legal packet
    s.frame(rng, start, 20, 1030, stop=start + 9 * 1030 + BEATS - len(long_tail) - 4)
    release_into(s, rng, long_tail)
    s.line(rng, start + 10 * 1030)
    start += 12 * 1030
    s.frame(rng, start, 16, 1024)
    s.wait_until(frame_end(start, 16, 1024))
    s.expect_frames((16, 1024), (16, 1024), (20, 1030), (16, 1024))
    return s


def random_stream(rng):
    """Frames with random faults and random traffic between them."""
    s = Stimulus()
    s.reset(4)
    s.idle(3 + rng.randrange(0, 4))
    for _ in range(4):
        height = rng.choice([16, 20, 24])
        period = rng.choice([1024, 1025, 1027, 1030, 1090])
        black = rng.randrange(0, 300)
        writes = [(1, height), (2, period), (3, black), (4, rng.randrange(0, 65536))]
        rng.shuffle(writes)
        s.packet(writes)
        for _ in range(rng.randrange(0, 6)):
            choice = rng.random()
            if choice < 0.3:
                s.beat(rng.getrandbits(24), last=rng.getrandbits(1))
            elif choice < 0.6:
                s.idle(rng.randrange(1, 4))
            else:
                s.packet([(rng.randrange(0, 6), rng.getrandbits(16))
                          for _ in range(rng.randrange(0, 3))], last=rng.random() < 0.7)
        s.idle(1)
        start = s.clock
        faults = {}
        kinds = [("short", rng.randrange(0, 1023)), ("long", rng.randrange(1025, period + 2)),
                 ("gap", rng.randrange(0, 1000), rng.randrange(1, 20)), ("no_last",), ("missing",)]
        for y in range(1, height):
            if rng.random() < 0.3:
                faults[y] = rng.choice(kinds)
        s.frame(rng, start, height, period, faults)
        end = blanking_end(start, height, period)
        s.wait_until(start + (height - 1) * period + min(period, 2 * BEATS) + 2)
        while s.clock < end - 40:
            if rng.random() < 0.05:
                s.beat(rng.getrandbits(24), user=int(rng.random() < 0.3), last=rng.getrandbits(1))
            else:
                s.idle(rng.randrange(1, 3000))
        s.wait_until(end + rng.choice([-1, 0, 0, 1, 5]) if s.clock < end - 1 else s.clock)
        if rng.random() < 0.5:
            s.beat(0, user=1)
            s.idle(1)
    s.idle(100)
    return s


def tall(rng):
    """A frame of 2,052 lines, so that line numbers use bit 11."""
    s = Stimulus()
    s.reset(2)
    s.idle(3)
    s.packet([(1, 2052)])
    s.idle(1)
    start = s.clock
    s.frame(rng, start, 2052, 1024)
    s.wait_until(frame_end(start, 2052, 1024))
    s.expect_frames((2052, 1024))
    return s


SCENARIOS = {"basic": basic, "config": config, "lines": lines, "resets": resets,
             "long_period": long_period,
             "random1": random_stream, "random2": random_stream, "random3": random_stream,
             "reset_in_line": reset_in_line, "tall": tall}


# Reference

def expected(records):
    """Sequencer outputs by clock from the reference model's decoder."""
    frames = []

    class RecordingFrame(model.Frame):
        def __init__(self, start, registers):
            super().__init__(start, registers)
            frames.append(self)

    saved = (model.Frame, model.process_frame, model.ERROR_DELAY)
    # The sequencer's error register leads the port by one clock, and the
    # output image is not needed here.
    model.Frame = RecordingFrame
    model.process_frame = lambda image, var_epsilon: {"rows": [[0] * model.WIDTH] * len(image)}
    model.ERROR_DELAY = 2
    try:
        result = model.run_stream(records)
    finally:
        model.Frame, model.process_frame, model.ERROR_DELAY = saved

    inputs = list(model.expand(records))
    clocks = len(inputs)
    resets = [t for t, value in enumerate(inputs) if not value[0]]
    events = {}

    def put(clock, key, value):
        events.setdefault(clock, {})[key] = value

    for frame in frames:
        cut = min([r for r in resets if r > frame.start] + [clocks])
        for n in range(frame.lines + FLUSH):
            begin = frame.start + n * frame.period + 2
            if begin >= cut:
                break
            put(begin, "line", n)
            if n >= frame.lines:
                continue
            for j in range(BEATS):
                if begin + j >= cut:
                    break
                data = int(frame.image[n, 2 * j]) | int(frame.image[n, 2 * j + 1]) << 12
                put(begin + j, "pixel", (data, j, n))
    for clock, bits in result["errors"]:
        put(clock, "error", bits)
    return clocks, events, result["frames"]


def parse_trace(path):
    events = {}
    end = None
    with open(path) as trace:
        for text in trace:
            fields = text.split()
            if fields[0] == "end":
                end = int(fields[1])
                continue
            clock = int(fields[0])
            line_start, line_index, valid = int(fields[1]), int(fields[2]), int(fields[3])
            data, beat, line, error = int(fields[4], 16), int(fields[5]), int(fields[6]), int(fields[7])
            entry = {}
            if line_start:
                entry["line"] = line_index
            if valid:
                entry["pixel"] = (data, beat, line)
            if error:
                entry["error"] = error
            events[clock] = entry
    return end, events


def compare(name, clocks, want, end, got):
    problems = []
    if end != clocks:
        problems.append("bench ran %s clocks, stimulus has %d" % (end, clocks))
    for clock in sorted(set(want) | set(got)):
        a, b = want.get(clock, {}), got.get(clock, {})
        if a != b:
            problems.append("clock %d: expected %s, got %s" % (clock, a, b))
    for text in problems[:12]:
        print("  %s: %s" % (name, text))
    if len(problems) > 12:
        print("  %s: %d more differences" % (name, len(problems) - 12))
    return len(problems)


def build(verilator, jobs, sequencer, work):
    rtl = [os.path.join(ROOT, "rtl", "dmsc_reset_sync.sv"), sequencer]
    command = shlex.split(verilator) + [
        "--cc", "--exe", "--build", "-j", str(jobs), "-Wall",
        "--top-module", "seq_tb", "--Mdir", os.path.join(work, "obj_dir"),
        "-o", "seq_bench", os.path.join(HERE, "seq_tb.sv"),
        os.path.join(HERE, "seq_bench.cpp")] + rtl
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(work, "obj_dir", "seq_bench")


def check_geometry(name, stimulus, frames):
    """The frames the model starts must be those the stimulus was written for."""
    if stimulus.geometry is None:
        return 0
    got = [(lines, period) for _, lines, period in frames]
    if got == stimulus.geometry:
        return 0
    print("  %s: the model starts frames %s, the stimulus means %s" % (name, got, stimulus.geometry))
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="scenarios to run (all by default)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sequencer", default=os.path.join(ROOT, "rtl", "dmsc_seq.sv"),
                        help="sequencer source to test (to check the bench on a changed copy)")
    parser.add_argument("--verilator", default="verilator",
                        help="command that takes Verilator's options and builds the bench")
    parser.add_argument("--work", default=BUILD, help="folder for the build and the traces")
    args = parser.parse_args()
    names = args.names or list(SCENARIOS)
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error("unknown scenario %s" % ", ".join(unknown))

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    bench = build(args.verilator, args.jobs, os.path.abspath(args.sequencer), work)
    failed = []
    for name in names:
        # Seed by the scenario's place in the table, so a scenario run alone
        # gets the same stimulus as in the full run
        rng = random.Random(args.seed * 1000 + list(SCENARIOS).index(name))
        stimulus = SCENARIOS[name](rng)
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        stimulus_path = os.path.join(folder, "stimulus.txt")
        trace_path = os.path.join(folder, "trace.txt")
        with open(stimulus_path, "w") as out:
            out.write(stimulus.text())
        clocks, want, frames = expected(stimulus.records)
        subprocess.run([bench, stimulus_path, trace_path], check=True)
        end, got = parse_trace(trace_path)
        differences = compare(name, clocks, want, end, got)
        differences += check_geometry(name, stimulus, frames)
        errors = sum(1 for entry in want.values() if "error" in entry)
        print("%-14s %8d clocks  %d frames  %5d error clocks  %s"
              % (name, clocks, len(frames), errors, "FAIL" if differences else "pass"))
        if differences:
            failed.append(name)
    if failed:
        print("FAILED: %s" % ", ".join(failed))
        return 1
    print("all %d scenarios pass" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
