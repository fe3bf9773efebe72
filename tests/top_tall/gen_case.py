#!/usr/bin/env python3
"""Writes a top-level case of one frame tall enough to set bit 11 of the line count."""

import argparse
import os
import sys
import time

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import dmsc_model as model  # noqa: E402
import gen_cases  # noqa: E402
import scenes  # noqa: E402

# The line count reaches FRAME_LINES + 11, so 2,040 lines is the smallest
# legal frame whose flush lines 2,048 to 2,051 carry bit 11.
LINES = 2040
PERIOD = 1024


def tall_frame(lines):
    stim = gen_cases.Stimulus()
    stim.reset(4)
    stim.idle(10)
    stim.packet([(model.FRAME_LINES, lines), (model.LINE_PERIOD, PERIOD)])
    stim.idle(10)
    start = stim.clock
    raw = scenes.scene("texture", lines, 2040)
    gen_cases.sensor_frame(stim, start, raw, PERIOD)
    gen_cases.finish(stim, gen_cases.last_output(start, lines, PERIOD))
    return stim, "one textured frame of %d lines, whose line count sets bit 11" % lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of cases that gets NAME/")
    parser.add_argument("--name", default="tall%d" % LINES)
    parser.add_argument("--lines", type=int, default=LINES)
    arguments = parser.parse_args()

    np.seterr(all="raise")
    begin = time.time()
    stim, purpose = tall_frame(arguments.lines)
    result = model.run_stream(stim.records)
    folder = os.path.join(arguments.out, arguments.name)
    os.makedirs(folder, exist_ok=True)
    gen_cases.write_stimulus(os.path.join(folder, "stimulus.txt"), arguments.name, purpose, stim)
    gen_cases.write_expected(os.path.join(folder, "expected.txt"), arguments.name, result)
    print(gen_cases.summary(arguments.name, purpose, result))
    print("written in %.0f s" % (time.time() - begin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
