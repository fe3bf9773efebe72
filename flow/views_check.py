#!/usr/bin/env python3
"""Check of the hand-off views against the routed layout, one line per item."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class Fault(Exception):
    pass


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise Fault(f"{path}: no units, die area or pins")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    ports = {}
    for entry in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise Fault(f"{path}: pin {name} is not placed")
        px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            ax, ay, bx, by = (int(value) for value in box)
            corners = [turn(orientation, ax, ay), turn(orientation, bx, by)]
            xs = sorted(px + cx - x0 for cx, cy in corners)
            ys = sorted(py + cy - y0 for cx, cy in corners)
            shapes.append((layer, tuple(round(value / scale, 3) for value in (xs[0], ys[0], xs[1], ys[1]))))
        ports[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": sorted(shapes),
        }
    return (x1 - x0) / scale, (y1 - y0) / scale, ports


def turn(orientation, x, y):
    """A pin shape's corner under the placement orientation of DEF."""
    table = {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }
    if orientation not in table:
        raise Fault(f"unknown pin orientation {orientation}")
    return table[orientation]


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Fault(f"{path}: no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                box = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if box:
                    values = sorted(float(value) for value in box.groups()[0::2]) + sorted(float(value) for value in box.groups()[1::2])
                    shapes.append((layer, (values[0], values[2], values[1], values[3])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructed = re.findall(r"LAYER\s+(\S+)", obstruction.group(1)) if obstruction else []
    return float(size.group(1)), float(size.group(2)), pins, obstructed


def edge(box, width, height):
    x0, y0, x1, y1 = box
    sides = [side for side, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def ports_of(netlist):
    """Port declarations of the netlist's top module, as written."""
    text = netlist.read_text(errors="replace")
    header = re.search(r"^module\s+dmsc\s*\((.*?)\);(.*?)^\s*(?:wire|assign|\w+\s+\\?\S+\s*\()", text, re.M | re.S)
    if not header:
        raise Fault(f"{netlist}: no module dmsc")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header.group(2), re.M)
    return [(kind, (width or "").strip(), name) for kind, width, name in declarations]


def bits(declarations):
    found = []
    for kind, width, name in declarations:
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            found += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            found.append(name)
    return found


def write_wrapper(declarations, path):
    names = [name for kind, width, name in declarations]
    lines = [f"module dmsc_view ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append("  dmsc u_view (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def timer(args, step, log, **settings):
    environment = dict(os.environ, VIEWS_CHECK_STEP=step)
    environment.update({f"VIEWS_CHECK_{key.upper()}": str(value) for key, value in settings.items()})
    command = shlex.split(args.layout_timer if step == "committed" else args.timer) + [str(FLOW / "views_timing.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or "sdc end" not in text:
        raise Fault(f"timer stopped ({result.returncode}), see {log}")
    messages = [line for line in text.split("sdc begin", 1)[1].split("sdc end", 1)[0].splitlines() if line.strip()]
    worst = re.search(r"^worst (\S+) (\S+)$", text, re.M)
    slacks = {}
    for name, setup, hold in re.findall(r"^port (\S+) (\S+) (\S+)$", text, re.M):
        slacks[name] = (number(setup), number(hold))
    if not worst:
        raise Fault(f"no worst slack in {log}")
    return messages, (number(worst.group(1)), number(worst.group(2))), slacks


def number(text):
    value = float(text)
    return None if abs(value) > 1e9 else value


def check_outline(args, die, lef):
    width, height = die[0], die[1]
    if abs(lef[0] - width) > 0.0005 or abs(lef[1] - height) > 0.0005:
        raise Fault(f"SIZE {lef[0]} x {lef[1]} differs from the DEF die {width:.3f} x {height:.3f} um")
    return f"SIZE {lef[0]} x {lef[1]} um equals the DEF die"


def check_pins(args, die, lef):
    width, height, ports = die
    pins = lef[2]
    signals = {name for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")}
    faults = []
    missing = sorted(signals - set(pins))
    extra = sorted(name for name in set(pins) - set(ports))
    if missing or extra:
        faults.append(f"pins missing {missing[:5]}, not in the DEF {extra[:5]}")
    sides = {}
    for name in sorted(signals & set(pins)):
        want, have = ports[name]["shapes"], pins[name]["shapes"]
        if [layer for layer, box in want] != [layer for layer, box in have]:
            faults.append(f"{name} on {[layer for layer, box in have]}, the DEF has {[layer for layer, box in want]}")
            continue
        for (layer, box), (_, other) in zip(want, have):
            if edge(box, width, height) != edge(other, width, height) or max(abs(a - b) for a, b in zip(box, other)) > 0.0005:
                faults.append(f"{name} at {other} on the {edge(other, width, height)} edge, the DEF has {box} on the {edge(box, width, height)} edge")
            key = f"{layer} {edge(box, width, height)}"
            sides[key] = sides.get(key, 0) + 1
    if faults:
        raise Fault(f"{len(faults)} pin faults: " + "; ".join(faults[:4]))
    return f"{len(signals)} signal pins at the DEF's place, layer and edge (" + ", ".join(f"{count} {key}" for key, count in sorted(sides.items())) + ")"


def check_layers(args, die, lef):
    pins, obstructed = lef[2], lef[3]
    supply = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = sorted({layer for name in supply for layer, box in pins[name]["shapes"]})
    signal_layers = sorted({layer for name, pin in pins.items() if name not in supply for layer, box in pin["shapes"]})
    if supply != {"VDD", "VSS"} or supply_layers != ["TopMetal1"]:
        raise Fault(f"supply pins {sorted(supply)} on {supply_layers}, not VDD and VSS on TopMetal1")
    if obstructed != SIGNAL_LAYERS:
        raise Fault(f"obstructions on {obstructed}, not on Metal1 to Metal5")
    if not set(signal_layers) <= set(SIGNAL_LAYERS):
        raise Fault(f"signal pins on {signal_layers}")
    return "VDD and VSS on TopMetal1, obstructions on Metal1 to Metal5, signal pins on " + " and ".join(signal_layers) + ", nothing on TopMetal2"


def check_netlists(args, die, lef):
    signals = sorted(name for name, port in die[2].items() if port["use"] not in ("POWER", "GROUND"))
    plain = bits(ports_of(args.views / "dmsc.v"))
    powered = bits(ports_of(args.views / "dmsc_pg.v"))
    if sorted(plain) != signals:
        raise Fault(f"dmsc.v has {len(plain)} ports, the DEF {len(signals)} signal pins")
    if sorted(powered) != sorted(signals + ["VDD", "VSS"]):
        raise Fault("dmsc_pg.v does not have the DEF's signal pins with VDD and VSS")
    return f"dmsc.v has the DEF's {len(signals)} signal ports, dmsc_pg.v those and VDD, VSS"


def total_capacitance(spef):
    unit = 1.0
    total = 0.0
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1]) * {"PF": 1.0, "FF": 1e-3}[line.split()[2].upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if total <= 0:
        raise Fault(f"{spef} has no nets")
    return total * unit


def check_parasitics(args):
    totals = {corner: total_capacitance(args.views / f"dmsc_{corner}.spef") for corner in args.corners}
    ranked = sorted(totals, key=totals.get)
    if [ranked[0], ranked[-1]] != [args.fast_corner, args.slow_corner]:
        raise Fault(f"the fast corner must have the least capacitance and the slow the most: {totals}")
    typical = totals[ranked[len(ranked) // 2]]
    return ", ".join(f"{corner} {totals[corner]:.1f} pF ({totals[corner] / typical:.3f})" for corner in args.corners)


def check_sdc(args, mode, corner):
    sdc = args.views / f"dmsc_{mode}_{corner}.sdc"
    if not sdc.is_file():
        raise Fault(f"no {sdc}")
    text = sdc.read_text()
    if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|-reference_pin|/opt/", text, re.M):
        raise Fault(f"{sdc} sources a file or asks the timer for an arrival")
    committed = args.constraints / f"dmsc_{mode}.sdc"
    settings = dict(corner=corner, netlist=args.views / "dmsc.v", spef=args.views / f"dmsc_{corner}.spef")
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        alone = pool.submit(timer, args, "sdc", args.work / f"sdc_{mode}_{corner}.log", sdc=sdc, **settings)
        source = pool.submit(timer, args, "committed", args.work / f"committed_{mode}_{corner}.log", sdc=committed,
                             layout=args.def_file, **settings)
        messages, worst, slacks = alone.result()
        source_messages, _, source_slacks = source.result()
    if messages:
        raise Fault(f"{len(messages)} messages while reading it: {messages[0].strip()}")
    if source_messages:
        raise Fault(f"{len(source_messages)} messages while sourcing {committed}: {source_messages[0].strip()}")

    # Port slacks against the committed constraints at this corner
    if sorted(slacks) != sorted(source_slacks):
        raise Fault(f"its data ports differ from those of {committed}")
    tolerance = args.sdc_tolerance_ps / 1000
    differences = []
    for name in sorted(slacks):
        for side, label in enumerate(("setup", "hold")):
            value, reference = slacks[name][side], source_slacks[name][side]
            if (value is None) != (reference is None):
                raise Fault(f"{name} {label} is timed by only one of it and {committed}")
            if value is not None:
                differences.append((abs(value - reference), value - reference, name, label, value, reference))
    if not differences:
        raise Fault("no port is timed")
    largest = max(differences)
    if largest[0] > tolerance:
        count = sum(1 for difference in differences if difference[0] > tolerance)
        raise Fault(f"{count} port slacks differ from those of {committed} at {corner} by more than "
                    f"{args.sdc_tolerance_ps:g} ps, such as {largest[2]} {largest[3]} {largest[4]:.3f} against {largest[5]:.3f} ns")
    return (f"reads clean on the netlist and {corner} SPEF, worst setup {worst[0]:.3f} ns, hold {worst[1]:.3f} ns, "
            f"{len(slacks)} port slacks within {largest[1] * 1000:+.2f} ps of the committed constraints'")


def check_liberty(args, corner, signals, declarations, tolerance):
    liberty = args.views / f"dmsc_{corner}.lib"
    if not liberty.is_file():
        raise Fault(f"no {liberty}")
    text = liberty.read_text()
    named = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
    missing = [name for name in signals if name not in named]
    if missing:
        raise Fault(f"{len(missing)} signal ports missing, first {missing[:4]}")
    wrapper = args.work / "dmsc_view.v"
    sdc = args.views / "run" / f"dmsc_func_{corner}_model.sdc"
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        flat = pool.submit(timer, args, "flat", args.work / f"flat_{corner}.log", corner=corner, sdc=sdc,
                           netlist=args.views / "dmsc.v", spef=args.views / f"dmsc_{corner}.spef")
        model = pool.submit(timer, args, "model", args.work / f"model_{corner}.log", corner=corner, sdc=sdc,
                            liberty=liberty, wrapper=wrapper)
        flat_messages, _, flat_slacks = flat.result()
        model_messages, _, model_slacks = model.result()
    if flat_messages or model_messages:
        raise Fault(f"{len(flat_messages + model_messages)} messages on the model's SDC: {(flat_messages + model_messages)[0].strip()}")
    kinds = {"setup": [], "hold": [], "clock-to-output max": [], "clock-to-output min": []}
    faults = []
    for name in signals:
        if name not in flat_slacks and name not in model_slacks:
            continue
        if name not in flat_slacks or name not in model_slacks:
            raise Fault(f"{name} is a data port in only one of the two")
        output = re.match(r"(m_axis|stat|scan_out)", name) is not None
        for side, label in enumerate(("clock-to-output max", "clock-to-output min") if output else ("setup", "hold")):
            flat_value, model_value = flat_slacks[name][side], model_slacks[name][side]
            if (flat_value is None) != (model_value is None):
                faults.append(f"{name} {label}: timed in only one of the two")
                continue
            if flat_value is None:
                continue
            difference = model_value - flat_value
            kinds[label].append((abs(difference), difference, name))
            if abs(difference) > tolerance:
                faults.append(f"{name} {label} slack {model_value:.3f} against {flat_value:.3f} ns")
    if faults:
        raise Fault(f"{len(faults)} arcs off by more than {tolerance * 1000:.0f} ps: " + "; ".join(faults[:4]))
    summary = ", ".join(f"{label} {max(values)[1] * 1000:+.1f} ps ({max(values)[2]})" for label, values in kinds.items() if values)
    return f"reads, {len(signals)} signal ports, worst differences to the flat block: {summary}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="other views that must be present")
    parser.add_argument("--slow-corner", default="slow_1p08V_125C")
    parser.add_argument("--fast-corner", default="fast_1p32V_m40C")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--sdc-tolerance-ps", type=float, default=1.0,
                        help="port slack of a stand-alone SDC against the committed one, for the rounding of its delays")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--layout-timer", default="openroad -no_splash -no_init -exit -threads 1")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.work = args.views / "run" / "check"
    args.work.mkdir(parents=True, exist_ok=True)

    failed = 0

    def report(item, check, *values):
        nonlocal failed
        try:
            print(f"{item}: PASS {check(*values)}", flush=True)
        except (Fault, OSError, ValueError, subprocess.TimeoutExpired) as error:
            failed += 1
            print(f"{item}: FAIL {error}", flush=True)

    expected = ["dmsc.lef", "dmsc.v", "dmsc_pg.v"] + args.files
    expected += [f"dmsc_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    expected += [f"dmsc_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners]

    def present():
        missing = [name for name in expected if not (args.views / name).is_file() or (args.views / name).stat().st_size == 0]
        if missing:
            raise Fault(f"missing or empty: {' '.join(missing)}")
        return f"all {len(expected)} views present"
    report("files", present)

    try:
        die = read_def(args.def_file)
        lef = read_lef(args.views / "dmsc.lef")
        declarations = ports_of(args.views / "dmsc.v")
    except (Fault, OSError) as error:
        print(f"layout: FAIL {error}")
        print("views check: FAIL")
        return 1
    signals = bits(declarations)
    write_wrapper(declarations, args.work / "dmsc_view.v")
    report("lef outline", check_outline, args, die, lef)
    report("lef pins", check_pins, args, die, lef)
    report("lef layers", check_layers, args, die, lef)
    report("netlists", check_netlists, args, die, lef)
    report("parasitics", check_parasitics, args)

    tolerance = args.tolerance_ps / 1000
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs // 2)) as pool:
        sdc_runs = {(mode, corner): pool.submit(lambda mode=mode, corner=corner: capture(check_sdc, args, mode, corner))
                    for corner in args.corners for mode in args.modes}
        liberty_runs = {corner: pool.submit(lambda corner=corner: capture(check_liberty, args, corner, signals, declarations, tolerance))
                        for corner in args.corners}
        for (mode, corner), run in sdc_runs.items():
            report(f"sdc {mode} {corner}", run.result())
        for corner, run in liberty_runs.items():
            report(f"liberty {corner}", run.result())

    print(f"views check: {'FAIL, ' + str(failed) + ' items' if failed else 'PASS'}")
    return 1 if failed else 0


def capture(check, *values):
    """Runs a check in a worker and hands its outcome back as a callable."""
    try:
        line = check(*values)
    except (Fault, OSError, ValueError, subprocess.TimeoutExpired) as error:
        failure = Fault(str(error))

        def raise_it():
            raise failure
        return raise_it
    return lambda: line


if __name__ == "__main__":
    sys.exit(main())
