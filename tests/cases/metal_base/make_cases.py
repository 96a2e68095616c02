#!/usr/bin/env python3
"""Writes copies of release 1.2's routed layout with small edits for the base check and the XOR."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

SITE_NM = 54
M3_PITCH_NM = 36
M8_SHIFT_NM = 1000
UNNAMED_LAYER = (255, 0)
UNNAMED_BOX_NM = 1000
NOT_STANDARD = ("FILLER", "TAPCELL", "fakeram")
BELOW_M1 = (7, 11, 16, 17, 18)


def first_standard_cell(def_file):
    """The standard cell nearest the die's lower left, by row and then by x, fill and taps left out."""
    chosen = None
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s*PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if not match or match.group(2).startswith(NOT_STANDARD):
                continue
            name, master, x, y, orientation = match.groups()
            key = (int(y), int(x))
            if chosen is None or key < chosen[0]:
                chosen = (key, name, master, orientation)
    if chosen is None:
        sys.exit(f"make_cases: no placed standard cell in {def_file}")
    (y, x), name, master, orientation = chosen
    return name, master, x, y, orientation


def row_index(def_file, y):
    rows = set()
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("ROW "):
                rows.add(int(line.split()[4]))
            elif line.startswith("COMPONENTS"):
                break
    return sorted(rows).index(y)


def write_moved_def(def_file, out, name, x, y):
    pattern = re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s.*\(\s*)" + str(x) + r"(\s+" + str(y) + r"\s*\).*)$")
    edited = 0
    with open(def_file) as source, open(out, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match:
                line = f"{match.group(1)}{x + SITE_NM}{match.group(2)}\n"
                edited += 1
            target.write(line)
    if edited != 1:
        sys.exit(f"make_cases: {edited} lines of {name} edited in {out}")


def layer_region(layout, layer, datatype, box):
    # a region made from an iterator reads the layout only when used, so the
    # shapes are copied before the edit
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    region.insert(layout.top_cell().begin_shapes_rec_overlapping(index, box))
    return region


def must_differ(before, after, what):
    if (before ^ after).is_empty():
        sys.exit(f"make_cases: {what} left the layer as it was")


def base_regions(layout, box):
    return {(layer, 0): layer_region(layout, layer, 0, box) for layer in BELOW_M1}


def move_cell(gds, def_file, folder):
    name, master, x, y, orientation = first_standard_cell(def_file)
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = round(0.001 / layout.dbu)
    boundary = layout.find_layer(100, 0)
    found = [instance for instance in top.each_inst() if instance.cell.name == master
             and instance.bbox(boundary).p1 == db.Point(x * scale, y * scale)]
    if len(found) != 1:
        sys.exit(f"make_cases: {len(found)} instances of {master} at ({x}, {y}) in {gds}")
    window = found[0].bbox().enlarged(4 * SITE_NM * scale)
    before = base_regions(layout, window)
    found[0].transform(db.Trans(SITE_NM * scale, 0))
    after = base_regions(layout, window)
    changed = [f"{layer}/{datatype}" for layer, datatype in before
               if not (before[(layer, datatype)] ^ after[(layer, datatype)]).is_empty()]
    if not changed:
        sys.exit(f"make_cases: moving {name} left the gate, active, local interconnect and V0 layers as they were")
    layout.write(str(folder / "final.gds"))
    write_moved_def(def_file, folder / "final.def", name, x, y)
    row = row_index(def_file, y)
    (folder / "edit.txt").write_text(f"row {row}\n{name} {master} {orientation} moved from x {x} to {x + SITE_NM} "
                                     f"in row {row} (y {y}), changing layers {' '.join(changed)}\n")


def move_shape(gds, folder, layer, shift_nm, what, unnamed=False):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = round(0.001 / layout.dbu)
    shift = db.Vector(shift_nm[0] * scale, shift_nm[1] * scale)
    index = layout.find_layer(layer, 0)
    shapes = sorted(top.shapes(index).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    if not shapes:
        sys.exit(f"make_cases: no shape on layer {layer} of the top cell in {gds}")
    shape = shapes[0]
    window = shape.bbox().enlarged(2 * max(abs(shift.x), abs(shift.y)))
    before = layer_region(layout, layer, 0, window)
    original = shape.bbox()
    shape.transform(db.Trans(shift))
    must_differ(before, layer_region(layout, layer, 0, window), f"moving the {what}")
    edits = [f"{what} at {original} (dbu {layout.dbu:g} um) on layer {layer}/0 "
             f"moved by {shift_nm[0]} nm in x and {shift_nm[1]} nm in y"]

    if unnamed:
        if layout.find_layer(*UNNAMED_LAYER) is not None:
            sys.exit(f"make_cases: layer {UNNAMED_LAYER[0]}/{UNNAMED_LAYER[1]} is already in {gds}")
        size = UNNAMED_BOX_NM * scale
        top.shapes(layout.layer(*UNNAMED_LAYER)).insert(db.Box(0, 0, size, size))
        edits.append(f"a box of {UNNAMED_BOX_NM} nm at the origin on layer {UNNAMED_LAYER[0]}/{UNNAMED_LAYER[1]}, "
                     "which the kit's layer properties do not name")

    layout.write(str(folder / "final.gds"))
    (folder / "edit.txt").write_text("".join(line + "\n" for line in edits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--case", required=True, choices=["moved_cell", "m3_wire", "m8_unnamed"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    if args.case == "moved_cell":
        move_cell(args.gds, args.def_file, folder)
    elif args.case == "m3_wire":
        move_shape(args.gds, folder, 30, (M3_PITCH_NM, 0), "M3 wire")
    else:
        move_shape(args.gds, folder, 80, (0, M8_SHIFT_NM), "M8 strap", unnamed=True)
    for line in (folder / "edit.txt").read_text().splitlines():
        print(f"make_cases: {args.case}: {line}")


if __name__ == "__main__":
    main()
