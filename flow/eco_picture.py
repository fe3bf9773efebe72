#!/usr/bin/env python3
"""Picture of the ECO's changed area: cells that the ECO added in red, the
places of released cells that it removed in blue, the rest in grey."""

import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_components(path):
    units = 1000
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, _ = found.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    released = read_components(args.released)
    eco = read_components(args.eco)
    if not released or not eco:
        sys.exit("eco picture: no placed components read")
    x0, y0, x1, y1 = args.area
    scale = 1200 / (x1 - x0)
    width, height = 1200, int((y1 - y0) * scale)

    def rect(x, y, master, fill, stroke="none"):
        w, h = sizes.get(master, (0.48, 3.78))
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            return ""
        return (f'<rect x="{(x - x0) * scale:.1f}" y="{height - (y + h - y0) * scale:.1f}" '
                f'width="{w * scale:.1f}" height="{h * scale:.1f}" fill="{fill}" stroke="{stroke}"/>\n')

    shapes = []
    added = removed = 0
    for name, (master, x, y) in eco.items():
        if master.startswith("sg13g2_fill"):
            continue
        new = name not in released
        piece = rect(x, y, master, "#d02020" if new else "#b0b0b0")
        if piece and new:
            added += 1
        shapes.append(piece)
    for name, (master, x, y) in released.items():
        if name not in eco and not master.startswith("sg13g2_fill"):
            piece = rect(x, y, master, "none", "#2040e0")
            if piece:
                removed += 1
            shapes.append(piece)
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">\n'
           f'<rect width="{width}" height="{height}" fill="white"/>\n' + "".join(shapes) + "</svg>\n")
    picture = args.out[:-4] + ".svg"
    with open(picture, "w") as handle:
        handle.write(svg)
    subprocess.run(["convert", picture, args.out], check=True)
    print(f"eco picture: {added} added and {removed} removed cells in the area")


if __name__ == "__main__":
    main()
