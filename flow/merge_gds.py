#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cells"""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay LEF abstracts")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the kit's layer map
    # The technology file names its LEF relative to the DEF's folder, so the full paths are given here instead; a missing LEF drops the vias with a warning only.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")
    print(f"merge: read {arguments.def_file}, {top.child_cells()} cells below {arguments.top}")

    # Replace the LEF views of the cells with their GDS
    used = {layout.cell(index).name: index for index in top.each_child_cell()}
    replaced = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            if source.name in used and source.name not in replaced:
                target = layout.cell(used[source.name])
                target.clear()
                target.copy_tree(source)
                replaced.add(source.name)
    print(f"merge: {len(replaced)} of {len(used)} cells taken from the kit's GDS")

    # Stop on a cell that has no GDS
    missing = sorted(name for name in used if name not in replaced
                     and not (arguments.allow_empty and fnmatch.fnmatch(name, arguments.allow_empty)))
    missing = [name for name in missing if not name.startswith("VIA") and "_via" not in name.lower()]
    if missing:
        sys.exit(f"merge: no GDS for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Copy the port pins onto the drawn metal
    # The kit's deck reads metal on datatype 0 alone, and the layer map puts the DEF's pin shapes on datatype 251, where the wires end.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"merge: {copied} pin shapes copied to the drawn layers")

    # Write the top and everything below it
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"merge: wrote {arguments.out}")


if __name__ == "__main__":
    main()
