"""Stream the routed DEF to GDS, with the kit's cell and memory layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    memories = os.path.join(kit, "libs.ref", "sg13g2_sram")
    lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"),
                 os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(memories, "lef", name + ".lef") for name in args.macros]
    gds_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(memories, "gds", name + ".gds") for name in args.macros]
    for path in lef_files + gds_files:
        if not os.path.isfile(path):
            sys.exit(f"missing kit file {path}")

    # Wires, vias, pins and cell outlines from the DEF, on the kit's layers.
    # The map puts pin shapes on datatype 2 and pin labels on 25, as the
    # kit's decks read them, so no copy between datatypes is needed.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.lef_files = lef_files
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # Masters placed in the design
    used = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.lower().startswith("via"):
            continue
        used[cell.name] = cell
    print(f"{len(used)} masters placed")

    # Each master's abstract is replaced by its layout from the kit
    replaced = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = used.get(source.name)
            if target is None or target.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(target.name)
        print(f"{path}: {len(replaced)} masters replaced so far")

    missing = sorted(name for name in used if name not in replaced)
    if missing:
        sys.exit(f"no kit layout for {len(missing)} masters: {' '.join(missing[:20])}")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(replaced)} masters from the kit")


if __name__ == "__main__":
    main()
