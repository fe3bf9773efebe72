#!/usr/bin/env python3
"""Write the signal pin table of a routed block's DEF as reStructuredText."""

import argparse
import re
import sys
import textwrap

PIN_START = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
USE = re.compile(r"\+\s+USE\s+(\w+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
EDGE_ORDER = ("west", "south", "east", "north")

# Pin shape corners in the pin's own frame, turned by its orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_def(path):
    """Return the units, the die box and the text of each pin of the PINS section."""
    units = None
    die = None
    declared = None
    pins = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", text):
                units = int(match[1])
            elif match := re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                die = tuple(int(value) for value in match.groups())
            elif match := re.match(r"PINS\s+(\d+)\s*;", text):
                declared = int(match[1])
                in_pins = True
            elif text.startswith("END PINS"):
                in_pins = False
            elif in_pins and text.startswith("-"):
                pins.append(text)
            elif in_pins and text:
                if not pins:
                    fail(f"unexpected line in PINS: {text}")
                pins[-1] += " " + text
    if units is None:
        fail(f"no UNITS line in {path}")
    if die is None:
        fail(f"no DIEAREA line in {path}")
    if declared is None:
        fail(f"no PINS section in {path}")
    if len(pins) != declared:
        fail(f"PINS declares {declared} pins, {len(pins)} found")
    return units, die, pins


def signal_pin(text, units, die):
    """Name, direction, layer, shape size and centre of one pin, or None for a supply pin."""
    start = PIN_START.match(text)
    if not start:
        fail(f"unparsed pin: {text[:80]}")
    name = start[1]
    use = USE.search(text)
    if "+ SPECIAL" in text or (use and use[1] in ("POWER", "GROUND")):
        return None
    direction = DIRECTION.search(text)
    layers = LAYER.findall(text)
    placement = PLACEMENT.search(text)
    if not direction or not placement:
        fail(f"pin {name} has no direction or placement")
    if len(layers) != 1:
        fail(f"pin {name} has {len(layers)} shapes, one expected")
    layer, *corners = layers[0]
    x0, y0, x1, y1 = (int(value) for value in corners)
    turn = ORIENTATIONS.get(placement[3])
    if turn is None:
        fail(f"pin {name} has orientation {placement[3]}")
    origin_x, origin_y = int(placement[1]), int(placement[2])
    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
    left, right = sorted((ax, bx))
    bottom, top = sorted((ay, by))
    box = (origin_x + left, origin_y + bottom, origin_x + right, origin_y + top)

    die_x0, die_y0, die_x1, die_y1 = die
    touches = {
        "west": box[0] <= die_x0,
        "east": box[2] >= die_x1,
        "south": box[1] <= die_y0,
        "north": box[3] >= die_y1,
    }
    edges = [edge for edge in EDGE_ORDER if touches[edge]]
    if len(edges) != 1:
        fail(f"pin {name} at {box} is not on exactly one die edge")
    return {
        "name": name,
        "direction": direction[1].lower(),
        "edge": edges[0],
        "layer": layer,
        "width": (box[2] - box[0]) / units,
        "height": (box[3] - box[1]) / units,
        "x": (box[0] + box[2]) / 2 / units,
        "y": (box[1] + box[3]) / 2 / units,
    }


def name_key(name):
    """Sort bus bits by number: scan_in[2] before scan_in[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(rows, headers):
    widths = [max(len(header), *(len(row[index]) for row in rows)) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed block's DEF")
    parser.add_argument("-o", "--output", help="the .rst to write; standard output if left out")
    parser.add_argument("--title", default="DMSC pin positions", help="the page's title")
    args = parser.parse_args()

    units, die, texts = read_def(args.def_file)
    pins = [pin for pin in (signal_pin(text, units, die) for text in texts) if pin]
    if not pins:
        fail(f"no signal pins in {args.def_file}")
    pins.sort(key=lambda pin: (EDGE_ORDER.index(pin["edge"]), name_key(pin["name"])))

    shapes = {(pin["layer"], pin["width"], pin["height"]) for pin in pins}
    edge_counts = {edge: sum(pin["edge"] == edge for pin in pins) for edge in EDGE_ORDER}
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units

    counts = [f"{count} on the {edge} edge" for edge, count in edge_counts.items() if count]
    counts = ", ".join(counts[:-1]) + " and " + counts[-1] if len(counts) > 1 else counts[0]
    command = f"python3 scripts/pin_table.py --def {args.def_file} -o {args.output or 'FILE'}"
    if args.title != parser.get_default("title"):
        command += f" --title '{args.title}'"
    introduction = (
        "This page is generated from the routed block's DEF by ``scripts/pin_table.py``"
        f" (``{command}``)"
        " and is not edited by hand. "
        f"The die is {die_width:,.2f} x {die_height:,.2f} um, and every position below is"
        " the centre of a pin shape in um from the lower left corner of the die. "
        f"The block has {len(pins)} signal pins, {counts}. Each pin shape reaches the die edge."
    )
    lines = [args.title, "=" * len(args.title), ""]
    lines += textwrap.wrap(introduction, 78, break_on_hyphens=False, break_long_words=False)
    lines.append("")
    size_rows = [[layer, f"{width:.2f} x {height:.2f}",
                  str(sum((pin["layer"], pin["width"], pin["height"]) == (layer, width, height) for pin in pins))]
                 for layer, width, height in sorted(shapes)]
    lines += table(size_rows, ["layer", "shape, x by y (um)", "pins"])
    lines.append("")
    pin_rows = [[f"``{pin['name']}``", pin["direction"], pin["edge"], pin["layer"],
                 f"{pin['x']:.3f}", f"{pin['y']:.3f}"] for pin in pins]
    lines += table(pin_rows, ["pin", "direction", "edge", "layer", "x (um)", "y (um)"])

    output = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    main()
