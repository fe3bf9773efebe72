#!/usr/bin/env python3
"""Picture of release 2.4's metal fix: the used spare cells in red, the
unused cells of their clusters outlined, the other cells grey, and the wires
of the changed nets by layer."""

import argparse
import re
import subprocess
import sys

sys.path.insert(0, __import__("os").path.join(__import__("os").path.dirname(__file__), "..", "flow"))
from eco_picture import read_components, read_sizes  # noqa: E402

LAYER_COLOURS = {"Metal1": "#4060ff", "Metal2": "#20a040", "Metal3": "#e08000", "Metal4": "#a020c0", "Metal5": "#00a0a0"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wires(path, names):
    """Segments of the named nets: (layer, x0, y0, x1, y1) in um."""
    units = 1000
    wires = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            name = statement.split()[1].replace("\\", "")
            if name in names and "ROUTED" in statement:
                routing = statement.split("ROUTED", 1)[1]
                for segment in re.split(r"\bNEW\b", routing):
                    words = segment.split()
                    if not words or words[0] not in LAYER_COLOURS:
                        continue
                    points = POINT.findall(segment)
                    last = None
                    for x, y in points:
                        x = last[0] if x == "*" else int(x) / units
                        y = last[1] if y == "*" else int(y) / units
                        if last:
                            wires.append((words[0], last[0], last[1], x, y))
                        last = (x, y)
            statement = ""
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the fixed layout")
    parser.add_argument("--nets", required=True, help="file listing the changed nets")
    parser.add_argument("--plan", required=True, help="the fix's plan, whose first words name the used cells")
    parser.add_argument("--clusters", nargs="+", required=True, help="name prefixes of the clusters used")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_components(args.layout)
    names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    used = set(re.findall(r"\{(spare_\S+)\s", open(args.plan).read()))
    wires = read_wires(args.layout, names)
    if not cells or not used or not wires:
        sys.exit("metal picture: no cells, used spares or changed wires read")
    x0, y0, x1, y1 = args.area
    scale = 1400 / (x1 - x0)
    width, height = 1400, int((y1 - y0) * scale)

    def rect(x, y, master, fill, stroke="none"):
        w, h = sizes.get(master, (0.48, 3.78))
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            return ""
        return (f'<rect x="{(x - x0) * scale:.1f}" y="{height - (y + h - y0) * scale:.1f}" '
                f'width="{w * scale:.1f}" height="{h * scale:.1f}" fill="{fill}" stroke="{stroke}"/>\n')

    shapes = []
    for name, (master, x, y) in cells.items():
        if master.startswith("sg13g2_fill"):
            continue
        if name in used:
            shapes.append(rect(x, y, master, "#d02020"))
        elif any(name.startswith(prefix) for prefix in args.clusters):
            shapes.append(rect(x, y, master, "#ffe0a0", "#d08000"))
        else:
            shapes.append(rect(x, y, master, "#d8d8d8"))
    for layer, ax, ay, bx, by in wires:
        shapes.append(f'<line x1="{(ax - x0) * scale:.1f}" y1="{height - (ay - y0) * scale:.1f}" '
                      f'x2="{(bx - x0) * scale:.1f}" y2="{height - (by - y0) * scale:.1f}" '
                      f'stroke="{LAYER_COLOURS[layer]}" stroke-width="2"/>\n')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">\n'
           f'<rect width="{width}" height="{height}" fill="white"/>\n' + "".join(shapes) + "</svg>\n")
    picture = args.out[:-4] + ".svg"
    with open(picture, "w") as handle:
        handle.write(svg)
    subprocess.run(["convert", picture, args.out], check=True)
    print(f"metal picture: {len(used)} used spare cells, {len(wires)} wire segments of {len(names)} nets")


if __name__ == "__main__":
    main()
