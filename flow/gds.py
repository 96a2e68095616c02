#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

def read_manifest(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^PLATFORM_(\w+) := ?(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    platform = read_manifest(args.platform)
    technology = db.Technology()
    technology.load(platform["KLAYOUT_TECH"][0])
    options = technology.load_layout_options
    config = options.lefdef_config

    # standard cells come from their own layouts through the LEF's FOREIGN names;
    # a macro without a layout keeps its abstract, pins included
    libraries = []
    library_cells = set()
    for path in platform["CELL_GDS"] + platform.get("MACRO_GDS", []):
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        library_cells.update(cell.name for cell in library.each_cell())
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0
    config.produce_regions = False
    config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # every placed cell must have found its layout, but for the abstract macros
    macros = lef_macros(platform["CELL_LEFS"] + platform["MACRO_LEFS"])
    abstract = lef_macros(platform["MACRO_LEFS"]) - library_cells
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macros:
            placed[name] = placed.get(name, 0) + 1
    missing = sorted(name for name in placed if name not in library_cells and name not in abstract)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} placed cells, first {missing[0]}")

    # The reader builds each via from the LEF that the technology names, and an
    # unread LEF leaves the via empty with a warning alone.
    vias = [cell for cell in (layout.cell(index) for index in top.each_child_cell()) if cell.name not in macros]
    empty = sorted(cell.name for cell in vias if cell.bbox().empty())
    if not vias or empty:
        sys.exit(f"gds: {len(vias)} via cells, {len(empty)} of them empty{', first ' + empty[0] if empty else ''}")

    layout.write(args.gds)
    print(f"gds: {sum(placed.values())} cells of {len(placed)} masters, "
          f"{sum(placed[name] for name in placed if name in abstract)} abstract ({', '.join(sorted(abstract & set(placed)))}), "
          f"{len(vias)} via cells, written to {args.gds}")


if __name__ == "__main__":
    main()
