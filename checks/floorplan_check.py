#!/usr/bin/env python3
"""Holds a placed design and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict, deque

ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MIN_UM = 15.0
CHAIN_SPREAD = 0.10
EGRESS_CENTRE_TOLERANCE = 0.05
TOP_SIGNAL_LAYER = 7
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SUPPLY_USES = {"POWER", "GROUND"}


class ParseError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ParseError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def layer_range_top(text):
    match = re.fullmatch(r"(M\d+)-(M\d+)", text.strip())
    if not match:
        raise ParseError(f"layer range '{text}' is not LOW-HIGH")
    return layer_number(match.group(2))


def scan_twin(master):
    match = re.fullmatch(r"DFFHQN(x\d+)_(ASAP7_75t_[A-Z]+)", master)
    return f"SDFH{match.group(1)}_{match.group(2)}" if match else None


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        site = macro = pin = None
        skipping = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if skipping or key == "PROPERTYDEFINITIONS":
                    skipping = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None and site is None:
                    if key == "SITE" and len(words) == 2:
                        site = words[1]
                    elif key == "MACRO":
                        macro = {"name": words[1], "pins": {}}
                    continue
                if site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "RECT":
                        pin["rects"].append(tuple(float(v) for v in words[1:5]))
                    elif key == "END" and words[1:2] == [pin["name"]]:
                        macro["pins"][pin.pop("name")] = pin
                        pin = None
                    continue
                if key == "SIZE":
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                elif key == "CLASS":
                    macro["class"] = words[1].rstrip(";")
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                elif key == "END" and words[1:2] == [macro["name"]]:
                    if "width" not in macro or "class" not in macro:
                        raise ParseError(f"{path}: macro {macro['name']} has no SIZE or CLASS")
                    masters[macro.pop("name")] = macro
                    macro = None
    if not masters:
        raise ParseError("no macro in the LEF files")
    return masters, sites


def pin_edge(master):
    # the edge of a block nearest to all of its signal pins, in its own frame
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in SUPPLY_USES:
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            xs.append((x1 + x2) / 2)
            ys.append((y1 + y2) / 2)
    if not xs:
        raise ParseError("a block has no signal pin")
    distances = {
        "left": max(xs),
        "right": master["width"] - min(xs),
        "bottom": max(ys),
        "top": master["height"] - min(ys),
    }
    return min(distances, key=distances.get)


def placed_edge(edge, orientation):
    flips = {
        "N": {},
        "FN": {"left": "right", "right": "left"},
        "S": {"left": "right", "right": "left", "top": "bottom", "bottom": "top"},
        "FS": {"top": "bottom", "bottom": "top"},
    }
    if orientation not in flips:
        return None
    return flips[orientation].get(edge, edge)


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        sections[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(v) / scale for v in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "blockages": [],
        "special_layers": defaultdict(set),
    }
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, lines, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count), int(step_x) / scale))
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ParseError(f"{path}: no {name} section")

    for statement in sections["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise ParseError(f"{path}: component '{statement[:60]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }

    for statement in sections["PINS"]:
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise ParseError(f"{path}: pin '{statement[:60]}'")
        body = match.group(2)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        design["pins"][match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "special": "+ SPECIAL" in body,
            "layers": re.findall(r"\+\s+LAYER\s+(\S+)", body),
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    for statement in sections["NETS"]:
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise ParseError(f"{path}: net '{statement[:60]}'")
        body = match.group(2)
        head = body.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][match.group(1)] = {
            "connections": connections,
            "layers": set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", body)),
        }

    for statement in sections.get("BLOCKAGES", []):
        if "PLACEMENT" in statement:
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                design["blockages"].append(tuple(int(v) / scale for v in rect.groups()))

    for statement in sections.get("SPECIALNETS", []):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if match:
            use = re.search(r"\+\s+USE\s+(\w+)", match.group(2))
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)", match.group(2)):
                design["special_layers"][layer].add(use.group(1) if use else "SIGNAL")
    return design


def read_netlist_area(path, masters):
    cell_area = 0.0
    macro_area = 0.0
    count = 0
    with open(path) as handle:
        text = handle.read()
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(", text, re.M):
        if master not in masters:
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            raise ParseError(f"{path}: cell {master} is not in the LEF files")
        view = masters.get(scan_twin(master) or master, masters[master])
        area = view["width"] * view["height"]
        if view["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
        count += 1
    if not count:
        raise ParseError(f"{path}: no cell instance")
    return cell_area, macro_area


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def core_box(design, sites):
    if not design["rows"]:
        raise ParseError("the DEF has no rows")
    boxes = []
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise ParseError(f"site {site} is not in the LEF files")
        width, height = sites[site]
        boxes.append((x, y, x + count * (step or width), y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_die(design, report):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    aspect = width / height
    report.item("die_aspect", width > height and abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"{width:.3f} x {height:.3f} um, width over height {aspect:.4f} (3:2 within {ASPECT_TOLERANCE:.1%})")


def check_utilization(design, settings, netlist, masters, sites, report):
    cell_area, macro_area = read_netlist_area(netlist, masters)
    lx, ly, ux, uy = core_box(design, sites)
    utilization = 100 * (cell_area + macro_area) / ((ux - lx) * (uy - ly))
    target = float(settings["CORE_UTILIZATION"])
    report.item("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{utilization:.2f}% of a {ux - lx:.2f} x {uy - ly:.2f} um core from {cell_area:.1f} um2 of cells "
                f"(flops as scan flops) and {macro_area:.1f} um2 of macros; target {target:g}% "
                f"within {UTILIZATION_TOLERANCE:g} point")


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ParseError(f"component {name} has master {component['master']}, which no LEF holds")
        if master["class"] != "BLOCK":
            continue
        if component["place"] is None:
            boxes[name] = None
            continue
        x, y, orientation = component["place"]
        width, height = master["width"], master["height"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, orientation, master)
    return boxes


def check_halos(design, boxes, report):
    missing = sorted(name for name in boxes if not design["components"][name]["halo"]
                     or min(design["components"][name]["halo"]) <= 0)
    report.item("halos", bool(boxes) and not missing,
                f"{len(boxes) - len(missing)} of {len(boxes)} macros have a halo on every side, "
                f"{len(design['blockages'])} placement blockages"
                + (f"; without: {', '.join(missing[:5])}" if missing else ""))


def check_macros(design, boxes, sites, report):
    core = core_box(design, sites)
    site_width, row_height = next(iter(sites.values()))
    if design["rows"]:
        site_width, row_height = sites[design["rows"][0][0]]
    wrong_orientation, outside, off_grid, narrow = [], [], [], []
    channels = []
    for name, box in sorted(boxes.items()):
        if box is None:
            outside.append(f"{name} unplaced")
            continue
        lx, ly, ux, uy, orientation, master = box
        if orientation not in ORIENTATIONS:
            wrong_orientation.append(f"{name} {orientation}")
        if lx < core[0] - 1e-6 or ly < core[1] - 1e-6 or ux > core[2] + 1e-6 or uy > core[3] + 1e-6:
            outside.append(name)
        sites_from_core = (lx - core[0]) / site_width
        rows_from_core = (ly - core[1]) / row_height
        if abs(sites_from_core - round(sites_from_core)) > 1e-6 or abs(rows_from_core - round(rows_from_core)) > 1e-6:
            off_grid.append(name)

        # free space in front of the pin edge, over the macro's own span
        edge = placed_edge(pin_edge(master), orientation)
        if edge is None:
            continue
        limits = {"left": lx - core[0], "right": core[2] - ux, "bottom": ly - core[1], "top": core[3] - uy}
        free = limits[edge]
        for other, other_box in boxes.items():
            if other == name or other_box is None:
                continue
            olx, oly, oux, ouy = other_box[:4]
            if edge in ("left", "right") and oly < uy and ouy > ly:
                gap = lx - oux if edge == "left" else olx - ux
            elif edge in ("bottom", "top") and olx < ux and oux > lx:
                gap = ly - ouy if edge == "bottom" else oly - uy
            else:
                continue
            if gap >= -1e-6:
                free = min(free, gap)
        channels.append(free)
        if free < CHANNEL_MIN_UM - 1e-6:
            narrow.append(f"{name} {free:.2f} um")

    report.item("macro_orientation", bool(boxes) and not wrong_orientation,
                f"{len(boxes)} macros in {' or '.join(ORIENTATIONS.values())}"
                + (f"; wrong: {', '.join(wrong_orientation[:5])}" if wrong_orientation else ""))
    report.item("macro_channels", bool(channels) and not narrow,
                f"pin edges face at least {min(channels) if channels else 0:.2f} um of free core "
                f"(at least {CHANNEL_MIN_UM:g})" + (f"; narrow: {', '.join(narrow[:5])}" if narrow else ""))
    report.item("macros_in_core", bool(boxes) and not outside and not off_grid,
                f"{len(boxes)} macros inside the core on the site and row grid"
                + (f"; outside: {', '.join(outside[:5])}" if outside else "")
                + (f"; off the grid: {', '.join(off_grid[:5])}" if off_grid else ""))


def pin_row(name):
    match = re.fullmatch(r"row_data\[(\d+)\]", name)
    if match:
        return int(match.group(1)) // 64
    match = re.fullmatch(r"row_(?:start|end|valid|class|req|gnt)\[(\d+)\]", name)
    if match:
        return int(match.group(1))
    return None


def check_pins(design, report):
    lx, ly, ux, uy = design["die"]
    sides = {}
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in SUPPLY_USES:
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        distances = {"left": x - lx, "right": ux - x, "bottom": y - ly, "top": uy - y}
        sides[name] = min(distances, key=distances.get)

    misplaced = []
    for name, side in sorted(sides.items()):
        wanted = "top" if name.startswith("row_") else "bottom"
        if side != wanted:
            misplaced.append(f"{name} on {side}")
    report.item("pin_sides", bool(sides) and not misplaced and not unplaced,
                f"{sum(1 for s in sides.values() if s == 'top')} pins on top, "
                f"{sum(1 for s in sides.values() if s == 'bottom')} on the bottom"
                + (f"; misplaced: {', '.join(misplaced[:5])}" if misplaced else "")
                + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))

    rows = []
    for name in sides:
        if name.startswith("row_"):
            row = pin_row(name)
            if row is None:
                raise ParseError(f"row port {name} has no row index")
            rows.append((design["pins"][name]["place"][0], row, name))
    rows.sort()
    out_of_order = [f"{b[2]} right of {a[2]}" for a, b in zip(rows, rows[1:]) if b[1] < a[1]]
    report.item("ingress_order", bool(rows) and not out_of_order,
                f"{len(rows)} pins of {len({row for _, row, _ in rows})} rows, each row right of the one before"
                + (f"; out of order: {', '.join(out_of_order[:3])}" if out_of_order else ""))

    egress = [design["pins"][name]["place"][0] for name in sides if name.startswith("eg_")]
    centre = (lx + ux) / 2
    middle = (min(egress) + max(egress)) / 2 if egress else float("nan")
    report.item("egress_centre", bool(egress) and abs(middle - centre) <= EGRESS_CENTRE_TOLERANCE * (ux - lx),
                f"{len(egress)} egress pins centred at {middle:.2f} um, die centre {centre:.2f} um "
                f"(within {EGRESS_CENTRE_TOLERANCE:.0%} of the width)")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        for net, data in design["nets"].items():
            for owner, pin in data["connections"]:
                self.pin_net[(owner, pin)] = net

    def master(self, component):
        return self.masters[self.design["components"][component]["master"]]

    def is_repeater(self, component):
        pins = self.master(component)["pins"].values()
        signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
        return (sum(1 for p in signals if p["direction"] == "INPUT") == 1
                and sum(1 for p in signals if p["direction"] == "OUTPUT") == 1)

    def passes(self, component, pin):
        master = self.design["components"][component]["master"]
        if pin == "A" and component.startswith("scan_out_gate_") and master.startswith("AND2"):
            # the gate that holds scan_out low in function
            return True
        return self.is_repeater(component) and self.masters[master]["pins"].get(pin, {}).get("direction") == "INPUT"

    def output_pin(self, component):
        for name, pin in self.master(component)["pins"].items():
            if pin["direction"] == "OUTPUT" and pin["use"] not in SUPPLY_USES:
                return name
        return None

    def reach(self, net, wanted):
        """Loads (component, pin) and ports reached from a net through repeaters alone."""
        found, seen, queue = [], set(), deque([net])
        while queue:
            net = queue.popleft()
            if net in seen or net not in self.design["nets"]:
                continue
            seen.add(net)
            for owner, pin in self.design["nets"][net]["connections"]:
                if owner == "PIN":
                    found.append(("PIN", pin))
                    continue
                if owner not in self.design["components"]:
                    raise ParseError(f"net {net} names component {owner}, which the DEF does not place")
                if wanted(owner, pin):
                    found.append((owner, pin))
                elif self.passes(owner, pin):
                    out = self.output_pin(owner)
                    if (owner, out) in self.pin_net:
                        queue.append(self.pin_net[(owner, out)])
        return found


def check_scan(design, settings, masters, report):
    chain_count = int(settings["SCAN_CHAINS"])
    netlist = Netlist(design, masters)

    def has_pins(component, names):
        return names <= set(netlist.master(component)["pins"])

    scan_flops = {name for name in design["components"] if has_pins(name, {"CLK", "SI", "SE"})}
    plain_flops = {name for name in design["components"]
                   if has_pins(name, {"CLK", "D"}) and name not in scan_flops
                   and masters[design["components"][name]["master"]]["class"] == "CORE"}

    def is_si(component, pin):
        return component in scan_flops and pin == "SI"

    def is_d(component, pin):
        return component in scan_flops and pin == "D"

    reset_first = {c for c, p in netlist.reach(netlist.pin_net.get(("PIN", "rst_n"), ""), is_d) if c != "PIN"}

    chains, problems = [], []
    placed = set()
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = netlist.pin_net.get(("PIN", start))
        chain = []
        while True:
            if net is None:
                problems.append(f"{start} chain breaks after {len(chain)} flops")
                break
            hits = netlist.reach(net, is_si)
            flops = [c for c, p in hits if c != "PIN"]
            ports = [p for c, p in hits if c == "PIN" and p.startswith("scan_out")]
            if ports and not flops:
                if ports != [end]:
                    problems.append(f"{start} ends at {', '.join(ports)}")
                break
            if len(flops) != 1 or ports:
                problems.append(f"{start} forks after {len(chain)} flops")
                break
            flop = flops[0]
            if flop in placed:
                problems.append(f"{start} meets {flop} a second time")
                break
            placed.add(flop)
            chain.append(flop)
            net = netlist.pin_net.get((flop, "QN")) or netlist.pin_net.get((flop, "Q"))
        chains.append(chain)
        for flop in (chain[:1] + chain[-1:]):
            if flop in reset_first:
                problems.append(f"{start} ends at the reset synchronizer's first stage {flop}")

    enable = netlist.pin_net.get(("PIN", "scan_en"))
    enabled = {c for c, p in netlist.reach(enable, lambda c, p: c in scan_flops and p == "SE") if c != "PIN"} if enable else set()
    lengths = [len(chain) for chain in chains]
    shortest = min(lengths) if lengths else 0
    spread = (max(lengths) / shortest - 1) if shortest else float("inf")
    left_out = scan_flops - placed
    report.item("scan_chains",
                not problems and shortest > 0 and spread <= CHAIN_SPREAD + 1e-9 and not left_out
                and not plain_flops and enabled == scan_flops and bool(reset_first),
                f"{len(chains)} chains of {', '.join(map(str, lengths))} flops (spread {spread:.1%}, at most "
                f"{CHAIN_SPREAD:.0%}); {len(placed)} of {len(scan_flops)} scan flops chained, "
                f"{len(plain_flops)} plain flops, {len(enabled)} SE pins on scan_en, "
                f"{len(reset_first)} reset synchronizer first stages inside chains"
                + (f"; {'; '.join(problems[:4])}" if problems else "")
                + (f"; not in a chain: {', '.join(sorted(left_out)[:3])}" if left_out else "")
                + (f"; plain: {', '.join(sorted(plain_flops)[:3])}" if plain_flops else ""))


def check_layers(design, settings, report):
    problems = []
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        if layer_range_top(settings[key]) > TOP_SIGNAL_LAYER:
            problems.append(f"{key} = {settings[key]}")
    for layer in settings["PIN_LAYERS"].split():
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            problems.append(f"PIN_LAYERS has {layer}")
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in SUPPLY_USES:
            continue
        for layer in pin["layers"]:
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                problems.append(f"pin {name} on {layer}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                problems.append(f"net {name} on {layer}")
    for layer, uses in design["special_layers"].items():
        if layer_number(layer) > TOP_SIGNAL_LAYER and not uses <= SUPPLY_USES:
            problems.append(f"{layer} carries {', '.join(sorted(uses - SUPPLY_USES))}")
    report.item("routing_layers", not problems,
                f"signals on M1 to M{TOP_SIGNAL_LAYER} (settings {settings['SIGNAL_LAYERS']}, clock "
                f"{settings['CLOCK_LAYERS']}, pins {settings['PIN_LAYERS']}); above: supply only"
                + (f"; {', '.join(problems[:5])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="make file that holds the layout settings")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        for key in ("CORE_UTILIZATION", "SIGNAL_LAYERS", "CLOCK_LAYERS", "PIN_LAYERS", "SCAN_CHAINS"):
            if key not in settings:
                raise ParseError(f"{args.settings} does not set {key}")
        masters, sites = read_lefs(args.lef)
        design = read_def(args.def_file)
        check_die(design, report)
        check_utilization(design, settings, args.netlist, masters, sites, report)
        boxes = macro_boxes(design, masters)
        check_halos(design, boxes, report)
        check_macros(design, boxes, sites, report)
        check_pins(design, report)
        check_scan(design, settings, masters, report)
        check_layers(design, settings, report)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"ERROR cannot check: {error}")
        return 2
    if report.failed:
        print(f"floorplan check FAILED: {', '.join(report.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
