#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# (x, y) of a point of a pin's port after the pin's orientation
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

EDGE_ORDER = ["top", "bottom", "left", "right", "span"]


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"pin order: {path} has no units, die area or pin section")
    scale = int(units.group(1))
    die = tuple(int(value) for value in die.groups())
    if die[:2] != (0, 0):
        sys.exit(f"pin order: die of {path} does not start at the origin")

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports = re.split(r"\+ PORT\b", entry)[1:] or [entry]
        shapes = []
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers or place.group(3) not in ORIENTATIONS:
                sys.exit(f"pin order: pin {name} has a port that is not placed, has no shape, or has an unknown orientation")
            turn = ORIENTATIONS[place.group(3)]
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, *corners in layers:
                x1, y1 = turn(int(corners[0]), int(corners[1]))
                x2, y2 = turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, origin_x + min(x1, x2), origin_y + min(y1, y2),
                               origin_x + max(x1, x2), origin_y + max(y1, y2)))
        pins.append({"name": name, "direction": direction.group(1).lower() if direction else "",
                     "use": use.group(1).lower() if use else "signal", "shapes": shapes})

    if len(pins) != int(section.group(1)):
        sys.exit(f"pin order: {path} declares {section.group(1)} pins and holds {len(pins)}")
    return scale, die, pins


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    touches = []
    if y2 == die[3]:
        touches.append("top")
    if y1 == die[1]:
        touches.append("bottom")
    if x1 == die[0]:
        touches.append("left")
    if x2 == die[2]:
        touches.append("right")
    if touches == ["top", "bottom"]:
        return "span"
    return touches[0] if len(touches) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale, die, pins = read_pins(args.def_file)
    rows = []
    for pin in pins:
        shapes = pin["shapes"]

        # A supply pin is every strap of its net. Straps that cross the die
        # are listed each on its own line; the short pieces at their ends
        # that the grid adds lie inside them.
        if pin["use"] in ("power", "ground"):
            straps = [shape for shape in shapes if edge_of(shape, die) == "span"]
            inside = all(any(strap[0] == shape[0] and strap[1] <= shape[1] and strap[2] <= shape[2]
                             and shape[3] <= strap[3] and shape[4] <= strap[4] for strap in straps)
                         for shape in shapes)
            if not straps or not inside:
                sys.exit(f"pin order: supply pin {pin['name']} has a shape outside its straps across the die")
            for strap in straps:
                rows.append(("span", pin, strap))
            continue

        if len(shapes) != 1:
            sys.exit(f"pin order: signal pin {pin['name']} has {len(shapes)} shapes, not one")
        edge = edge_of(shapes[0], die)
        if edge in (None, "span"):
            sys.exit(f"pin order: signal pin {pin['name']} does not lie on exactly one edge")
        rows.append((edge, pin, shapes[0]))

    # along the top and bottom from the left, along the sides from the bottom
    def position(row):
        edge, pin, (_, x1, y1, x2, y2) = row
        along = y1 + y2 if edge in ("left", "right") else x1 + x2
        return EDGE_ORDER.index(edge), along, pin["name"]

    lines = ["# written by make handoff",
             f"# die {die[2] / scale:g} {die[3] / scale:g}",
             "# edge order pin direction layer x y width height"]
    order = {}
    for edge, pin, (layer, x1, y1, x2, y2) in sorted(rows, key=position):
        order[edge] = order.get(edge, 0) + 1
        lines.append(f"{edge} {order[edge]} {pin['name']} {pin['direction']} {layer} "
                     f"{(x1 + x2) / 2 / scale:.4f} {(y1 + y2) / 2 / scale:.4f} "
                     f"{(x2 - x1) / scale:.4f} {(y2 - y1) / scale:.4f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin order: {len(pins)} pins, " + ", ".join(f"{count} {edge}" for edge, count in order.items())
          + f", written to {args.out}")


if __name__ == "__main__":
    main()
