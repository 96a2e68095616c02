#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# legend label and fill colour of each group, in legend order
GROUPS = {
    "bank": ("SRAM banks", 0x34466e),
    "u_row_capture": ("Row capture", 0xff5a5a),
    "u_alloc": ("Allocator", 0xffa040),
    "u_xbar": ("Crossbar", 0xffe040),
    "u_queues": ("Queues", 0x44cc66),
    "u_egress": ("Egress", 0x5a8cff),
    "u_config": ("Configuration", 0xc080ff),
    "clock": ("Clock tree", 0xffffff),
    "port": ("Port buffers", 0x40e0e0),
    "added": ("Repair buffers", 0xff80c8),
    "other": ("Top level", 0x8c8c8c),
    "eco": ("ECO cells", 0x80ff00),
    "spare": ("Spare cells", 0xff2020),
}

# flat names given by the layout's own steps, other than repair
LAYOUT_NAMES = [(r"clk|clock", "clock"), (r"^port_buffer", "port"), (r"^scan_", "other")]

# Repair buffers sit among the cells that they serve and would tint every
# unit, so they are painted first and the units over them.
PAINT_ORDER = ["other", "added", "u_row_capture", "u_alloc", "u_xbar", "u_queues", "u_egress", "u_config",
               "port", "clock", "bank", "eco", "spare"]

# groups that every netlist of the design has
REQUIRED = ["bank", "u_row_capture", "u_alloc", "u_xbar", "u_queues", "u_egress", "u_config"]

BANK_FRAME = 0x9fb4e0
DIE_FRAME = 0x606060
TEXT_COLOUR = 0xe8e8e8
LEGEND_COLUMNS = 4
LEGEND_ROW_PX = 18
SWATCH_PX = 11
OVERSAMPLING = 3


def read_manifest(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^PLATFORM_(\w+) := ?(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def lef_classes(paths):
    classes = {}
    for path in paths:
        for block in re.split(r"^MACRO\s+", Path(path).read_text(), flags=re.M)[1:]:
            kind = re.search(r"^\s*CLASS\s+([^;]+);", block, re.M)
            classes[block.split(None, 1)[0]] = kind.group(1).split() if kind else []
    return classes


def group_of(name, lef_class):
    if lef_class[:1] == ["BLOCK"]:
        return "bank"
    if name.startswith("eco_"):
        return "eco"
    if name.startswith("spare_"):
        return "spare"
    if "." in name:
        scope = name.split(".", 1)[0]
        if scope in GROUPS:
            return scope
        return "clock" if scope == "u_clock_mux" else "other"

    # Synthesis names its top-level cells with an underscore or after the
    # register; every other flat name comes from a step of the layout.
    if name.startswith("_") or "$" in name:
        return "other"
    for pattern, key in LAYOUT_NAMES:
        if re.search(pattern, name):
            return key
    return "added"


def read_def(path, platform):
    technology = db.Technology()
    technology.load(platform["KLAYOUT_TECH"][0])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.dbu = 0.001
    config.instance_property_name = "name"
    config.produce_cell_outlines = True

    # cell outlines from the LEF alone, with no wires, pins or layouts
    config.macro_resolution_mode = 1
    for option in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
                   "blockages", "labels", "lef_labels", "regions", "placement_blockages", "fills"):
        setattr(config, "produce_" + option, False)
    layout = db.Layout()
    layout.read(path, options)
    # the die area goes to the outline layer too, but on the top cell
    return layout, layout.find_layer(db.LayerInfo(config.cell_outline_layer))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()
    if sorted(PAINT_ORDER) != sorted(GROUPS):
        sys.exit("picture: the paint order must name every group once")

    platform = read_manifest(args.platform)
    classes = lef_classes(platform["CELL_LEFS"] + platform["MACRO_LEFS"])
    source, outline = read_def(args.def_file, platform)
    if outline is None:
        sys.exit("picture: the reader made no cell outlines")
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("picture")
    layers = {key: picture.layer(index + 1, 0) for index, key in enumerate(GROUPS)}
    text_layer = picture.layer(100, 0)
    frame_layer = picture.layer(101, 0)

    # one box per placed cell, on its group's layer
    counts = dict.fromkeys(GROUPS, 0)
    unknown = set()
    boxes = {}
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            continue
        master = instance.cell.name
        if master not in classes:
            unknown.add(master)
            continue
        if classes[master][1:2] in (["SPACER"], ["WELLTAP"]):
            continue
        if master not in boxes:
            boxes[master] = instance.cell.bbox(outline)
            if boxes[master].empty():
                sys.exit(f"picture: no outline for {master}")
        box = boxes[master].transformed(instance.trans)
        key = group_of(name, classes[master])
        canvas.shapes(layers[key]).insert(box)
        counts[key] += 1
        if key == "bank":
            bank = re.search(r"\[(\d+)\]", name)
            if not bank:
                sys.exit(f"picture: no bank number in {name}")
            canvas.shapes(text_layer).insert(db.Text(bank.group(1), db.Trans(box.center())))

    if unknown:
        sys.exit(f"picture: {len(unknown)} masters missing from the LEF, first {sorted(unknown)[0]}")
    missing = [GROUPS[key][0] for key in REQUIRED if counts[key] == 0]
    if missing:
        sys.exit(f"picture: no cells found for {', '.join(missing)}")

    die = db.Region(top.shapes(outline)).bbox()
    if die.empty():
        sys.exit("picture: no die area in the DEF")
    canvas.shapes(frame_layer).insert(die)

    # legend under the die, sized in pixels of the image
    shown = [key for key in GROUPS if counts[key]]
    rows = -(-len(shown) // LEGEND_COLUMNS)
    margin = die.width() // 100
    scale = (die.width() + 2 * margin) / args.width
    row_pitch = round(LEGEND_ROW_PX * scale)
    swatch = round(SWATCH_PX * scale)
    column_pitch = die.width() // LEGEND_COLUMNS
    for index, key in enumerate(shown):
        x = die.left + (index % LEGEND_COLUMNS) * column_pitch
        y = die.bottom - margin - (index // LEGEND_COLUMNS + 1) * row_pitch
        canvas.shapes(layers[key]).insert(db.Box(x, y, x + swatch, y + swatch))
        label = db.Text(GROUPS[key][0], db.Trans(db.Point(x + swatch + swatch // 2, y + swatch // 2)))
        label.valign = db.VAlign.VAlignCenter
        canvas.shapes(text_layer).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    view.set_config("default-font-size", "1")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()

    # Outlines are drawn at the oversampled size, so the die frame is made
    # three times as wide. A text layer without outlines keeps the viewer's
    # origin mark off the labels.
    styles = [(layers[key], GROUPS[key][1], BANK_FRAME if key == "bank" else GROUPS[key][1], 0, 1)
              for key in PAINT_ORDER]
    styles += [(text_layer, TEXT_COLOUR, TEXT_COLOUR, 1, 0), (frame_layer, DIE_FRAME, DIE_FRAME, 1, OVERSAMPLING)]
    for layer, fill, frame, pattern, width in styles:
        info = picture.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    area = db.Box(die.left - margin, die.bottom - 2 * margin - rows * row_pitch, die.right + margin, die.top + margin)
    target = area.to_dtype(picture.dbu)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.png, args.width, height, 0, OVERSAMPLING, 0, target, False)

    print(f"picture: {sum(counts.values())} cells drawn from {args.def_file}, {args.width} x {height} px")
    for key in GROUPS:
        print(f"  {GROUPS[key][0]:<16} {counts[key]:>6}")


if __name__ == "__main__":
    main()
