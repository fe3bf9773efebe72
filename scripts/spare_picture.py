#!/usr/bin/env python3
"""Mark the spare clusters on a picture of the routed layout."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import spare_field  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--picture", required=True, help="picture of the whole layout, memories drawn in one colour")
    parser.add_argument("--def", dest="layout", required=True, help="the layout's DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("512x64", "1024x64")]
    sizes, _ = check_floorplan.read_lef_sizes(lefs)
    design = check_floorplan.read_def(arguments.layout)

    # Memories and clusters in um
    memories = []
    clusters = {}
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        x, y, _ = component["place"]
        width, height = sizes[component["master"]]
        box = (x, y, x + width, y + height)
        if component["master"].startswith("RM_"):
            memories.append(box)
        cluster = spare_field.cluster_of(name)
        if cluster:
            old = clusters.get(cluster, box)
            clusters[cluster] = (min(old[0], x), min(old[1], y), max(old[2], box[2]), max(old[3], box[3]))
    if not memories or not clusters:
        sys.exit("spare picture: FAIL: no memories or no spare clusters in the layout")
    left, bottom = min(box[0] for box in memories), min(box[1] for box in memories)
    right, top = max(box[2] for box in memories), max(box[3] for box in memories)

    # The memories' extent in pixels, from their fill colour at the first memory's middle
    first = memories[0]
    probe = subprocess.run(["convert", arguments.picture, "-format", "%w %h", "info:"],
                           capture_output=True, text=True, check=True).stdout.split()
    image_width, image_height = int(probe[0]), int(probe[1])
    scale_guess = image_width / (design["die"][2] - design["die"][0]) * 0.9
    colour = subprocess.run(["convert", arguments.picture, "-format",
                             "%%[pixel:p{%d,%d}]" % (image_width * (first[0] + first[2]) / 2 / design["die"][2],
                                                     image_height * (1 - (first[1] + first[3]) / 2 / design["die"][3])),
                             "info:"], capture_output=True, text=True, check=True).stdout.strip()
    trim = subprocess.run(["convert", arguments.picture, "-fuzz", "4%", "-fill", "black", "+opaque", colour,
                           "-fill", "white", "-opaque", colour, "-format", "%@", "info:"],
                          capture_output=True, text=True, check=True).stdout.strip()
    found = re.match(r"(\d+)x(\d+)\+(\d+)\+(\d+)$", trim)
    if not found:
        sys.exit(f"spare picture: FAIL: can't find the memories in the picture ({trim})")
    span_x, span_y, origin_x, origin_y = (int(value) for value in found.groups())
    scale_x = span_x / (right - left)
    scale_y = span_y / (top - bottom)
    if abs(scale_x / scale_y - 1) > 0.02 or abs(scale_x / scale_guess - 1) > 0.2:
        sys.exit(f"spare picture: FAIL: the memories span {span_x} x {span_y} pixels, out of scale")

    # Each cluster as a box, grown to stay visible at the document's width
    grow = 4 * image_width / arguments.width
    draws = []
    for x0, y0, x1, y1 in clusters.values():
        px0 = origin_x + (x0 - left) * scale_x - grow
        px1 = origin_x + (x1 - left) * scale_x + grow
        py0 = origin_y + (top - y1) * scale_y - grow
        py1 = origin_y + (top - y0) * scale_y + grow
        draws.append(f"rectangle {px0:.0f},{py0:.0f} {px1:.0f},{py1:.0f}")
    subprocess.run(["convert", arguments.picture, "-fill", "none", "-stroke", "yellow",
                    "-strokewidth", f"{grow:.0f}", "-draw", " ".join(draws),
                    "-resize", f"{arguments.width}x", "-colors", "64", arguments.out], check=True)
    print(f"spare picture: {len(clusters)} clusters marked, {arguments.out}")


if __name__ == "__main__":
    main()
