#!/usr/bin/env python3
"""Holds the spare cells of a placed or routed design to their clusters, ties, clock, chains and spacing."""

import argparse
import itertools
import math
import re
import sys
from collections import defaultdict

from floorplan_check import SUPPLY_USES, Netlist, ParseError, Report, core_box, macro_boxes, read_def, read_lefs

SPARE_NAME = re.compile(r"spare_(0|[1-9][0-9]*)_([a-z0-9]+)")
RVT = re.compile(r"_ASAP7_75t_R$")
ROLE_KINDS = ("flop", "tiehi", "tielo")
EPSILON = 1e-6
NEAR = 1e-4


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["use"] not in SUPPLY_USES and pin["direction"] == direction]


def read_status(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    status = {}
    for name, body in re.findall(r"^\s*-\s+(spare_\S+)\s+\S+([^;]*);", section.group(1), re.M):
        match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\b", body)
        status[name] = match.group(1) if match else "UNPLACED"
    return status


class SpareCells:
    def __init__(self, design, masters, kinds):
        self.design = design
        self.masters = masters
        self.kinds = kinds
        self.netlist = Netlist(design, masters)
        self.clusters = defaultdict(dict)
        self.malformed = []
        for name in design["components"]:
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.fullmatch(name)
            if match and match.group(2) in kinds:
                self.clusters[int(match.group(1))][match.group(2)] = name
            else:
                self.malformed.append(name)
        self.cells = [name for cluster in self.clusters.values() for name in cluster.values()] + self.malformed
        outputs = {name: set(signal_pins(master, "OUTPUT")) for name, master in masters.items()}
        self.driver = {}
        for net, data in design["nets"].items():
            for owner, pin in data["connections"]:
                if owner in design["components"] and pin in outputs[design["components"][owner]["master"]]:
                    self.driver[net] = owner

    def master(self, name):
        return self.masters[self.design["components"][name]["master"]]

    def box(self, name):
        place = self.design["components"][name]["place"]
        if place is None:
            return None
        x, y, orientation = place
        master = self.master(name)
        width, height = master["width"], master["height"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, name):
        box = self.box(name)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def net(self, name, pin):
        return self.netlist.pin_net.get((name, pin))

    def spares(self, kinds):
        return [(index, kind, cluster[kind]) for index, cluster in sorted(self.clusters.items())
                for kind in self.kinds if kind in kinds and kind in cluster]


def listed(problems, limit=4):
    if not problems:
        return ""
    return f"; {', '.join(problems[:limit])}" + (f" and {len(problems) - limit} more" if len(problems) > limit else "")


def check_share(spare, window, report):
    counted = [name for name, component in spare.design["components"].items()
               if any(pin["use"] not in SUPPLY_USES for pin in spare.masters[component["master"]]["pins"].values())]
    share = 100 * len(spare.cells) / len(counted) if counted else 0.0
    low, high = window
    report.item("share", low <= share <= high,
                f"{len(spare.cells)} spare cells in {len(counted)} instances other than taps, fill and other "
                f"cells without signal pins, {share:.2f}% (window {low:g}% to {high:g}%)")
    return share, len(counted)


def check_clusters(spare, report):
    problems = [f"{name} does not match spare_<cluster>_<kind>" for name in spare.malformed]
    indices = sorted(spare.clusters)
    problems += [f"no cluster {index}" for index in range(indices[-1] + 1 if indices else 0) if index not in spare.clusters]
    for index in indices:
        missing = [kind for kind in spare.kinds if kind not in spare.clusters[index]]
        if missing:
            problems.append(f"cluster {index} lacks {' '.join(missing)}")
    report.item("clusters", bool(indices) and not problems,
                f"{len(indices)} clusters numbered from 0, each with one cell of each of {len(spare.kinds)} kinds"
                + listed(problems))


def check_masters(spare, report):
    problems = []
    cells = spare.spares(spare.kinds)
    for _, kind, name in cells:
        master = spare.design["components"][name]["master"]
        if master != spare.kinds[kind]:
            problems.append(f"{name} is {master}, not {spare.kinds[kind]}")
        elif not RVT.search(master):
            problems.append(f"{name} is {master}, not RVT")
    report.item("masters", bool(cells) and not problems,
                f"{len(cells) - len(problems)} of {len(cells)} spare cells on their kind's RVT master" + listed(problems))


def check_fixed(spare, status, report):
    loose = [f"{name} {status.get(name, 'UNPLACED')}" for name in spare.cells if status.get(name) != "FIXED"]
    report.item("fixed", bool(spare.cells) and not loose,
                f"{len(spare.cells) - len(loose)} of {len(spare.cells)} spare cells FIXED" + listed(loose))


def check_ties(spare, report):
    problems = []
    pins = 0
    for index, cluster in sorted(spare.clusters.items()):
        ties = set()
        for kind in ("tiehi", "tielo"):
            outputs = signal_pins(spare.master(cluster[kind]), "OUTPUT") if kind in cluster else []
            net = spare.net(cluster[kind], outputs[0]) if outputs else None
            if net is None:
                problems.append(f"cluster {index} has no {kind} net")
            ties.add(net)
        for kind, name in cluster.items():
            if kind in ("tiehi", "tielo"):
                continue
            inputs = ["D"] if kind == "flop" else signal_pins(spare.master(name), "INPUT")
            for pin in inputs:
                pins += 1
                net = spare.net(name, pin)
                if net is None or net not in ties:
                    problems.append(f"{name} {pin} on {net or 'no net'}")
    report.item("ties", bool(spare.clusters) and not problems,
                f"{pins} inputs of spare logic and flop D pins on their own cluster's tie nets" + listed(problems))


def check_outputs(spare, report):
    problems = []
    cells = spare.spares(set(spare.kinds) - set(ROLE_KINDS))
    for _, _, name in cells:
        for pin in signal_pins(spare.master(name), "OUTPUT"):
            net = spare.net(name, pin)
            if net is not None and len(spare.design["nets"][net]["connections"]) > 1:
                loads = [f"{owner} {load}" for owner, load in spare.design["nets"][net]["connections"] if owner != name]
                problems.append(f"{name} {pin} drives {', '.join(loads[:2])}")
    report.item("unloaded_outputs", bool(cells) and not problems,
                f"{len(cells)} spare logic cells drive nothing" + listed(problems))


def clock_tree(spare):
    flops = {name for name in spare.design["components"] if {"CLK", "D"} <= set(spare.master(name)["pins"])}
    spare_flops = {name for _, _, name in spare.spares({"flop"})}
    sinks = defaultdict(set)
    for name in flops:
        net = spare.net(name, "CLK")
        if net is not None:
            sinks[net].add(name)
    if not any(names - spare_flops for names in sinks.values()):
        raise ParseError("no flop other than the spare flops has a clock net")
    root = max(sorted(sinks), key=lambda net: len(sinks[net] - spare_flops))

    # up through buffers, inverters and clock gates to the clock mux output
    seen = {root}
    while True:
        driver = spare.driver.get(root)
        if driver is None:
            break
        if spare.netlist.is_repeater(driver):
            upstream = spare.net(driver, signal_pins(spare.master(driver), "INPUT")[0])
        elif "CLK" in spare.master(driver)["pins"] and "D" not in spare.master(driver)["pins"]:
            upstream = spare.net(driver, "CLK")
        else:
            break
        if upstream is None or upstream in seen:
            break
        seen.add(upstream)
        root = upstream

    # down through buffers and inverters alone, so that gated branches stay out
    tree = {root: None}
    queue = [root]
    while queue:
        net = queue.pop()
        for owner, pin in spare.design["nets"][net]["connections"]:
            if owner == "PIN" or not spare.netlist.is_repeater(owner) or pin not in signal_pins(spare.master(owner), "INPUT"):
                continue
            output = spare.net(owner, signal_pins(spare.master(owner), "OUTPUT")[0])
            if output is not None and output not in tree:
                tree[output] = owner
                queue.append(output)
    leaves = {net: driver for net, driver in tree.items() if driver is not None and sinks.get(net)}
    return root, leaves, len(sinks[root] - spare_flops)


def check_clock(spare, tolerance, report):
    root, leaves, root_flops = clock_tree(spare)
    flops = spare.spares({"flop"})
    problems = []
    if not leaves:
        for _, _, name in flops:
            net = spare.net(name, "CLK")
            if net != root:
                problems.append(f"{name} CLK on {net or 'no net'}")
        report.item("flop_clock", bool(flops) and not problems,
                    f"before the clock tree: {len(flops) - len(problems)} of {len(flops)} spare flops on the root "
                    f"net {root} from {spare.driver.get(root, 'a port')}, which clocks {root_flops} other flops"
                    + listed(problems))
        return

    drivers = {driver: spare.centre(driver) for driver in set(leaves.values())}
    drivers = {driver: centre for driver, centre in drivers.items() if centre is not None}
    worst = 0.0
    for _, _, name in flops:
        net = spare.net(name, "CLK")
        centre = spare.centre(name)
        if net not in leaves:
            problems.append(f"{name} CLK on {net or 'no net'}, no ungated leaf of the tree")
            continue
        if centre is None or leaves[net] not in drivers:
            problems.append(f"{name} or its leaf buffer is unplaced")
            continue
        own = math.dist(centre, drivers[leaves[net]])
        nearest_driver = min(drivers, key=lambda driver: math.dist(centre, drivers[driver]))
        beyond = own - math.dist(centre, drivers[nearest_driver])
        worst = max(worst, beyond)
        if beyond > tolerance + EPSILON:
            problems.append(f"{name} on {leaves[net]} at {own:.2f} um, {nearest_driver} is {beyond:.2f} um nearer")
    report.item("flop_clock", bool(flops) and not problems,
                f"after the clock tree: {len(flops) - len(problems)} of {len(flops)} spare flops on a leaf of root "
                f"net {root} from {spare.driver.get(root, 'a port')} whose buffer is within {tolerance:g} um of the nearest of {len(drivers)} ungated leaf "
                f"buffers (at most {worst:.2f} um farther)" + listed(problems))


def check_chains(spare, report):
    design, netlist = spare.design, spare.netlist
    scan_flops = {name for name in design["components"] if {"CLK", "SI", "SE"} <= set(spare.master(name)["pins"])}
    flops = spare.spares({"flop"})
    spare_flops = {name for _, _, name in flops}

    def is_si(owner, pin):
        return owner in scan_flops and pin == "SI"

    chained = {}
    summary = []
    ports = sorted((int(match.group(1)), name) for name in design["pins"]
                   for match in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if match)
    for index, port in ports:
        net = netlist.pin_net.get(("PIN", port))
        chain = []
        complete = False
        while net is not None:
            hits = netlist.reach(net, is_si)
            found = [owner for owner, _ in hits if owner != "PIN"]
            ends = [pin for owner, pin in hits if owner == "PIN" and pin.startswith("scan_out")]
            if ends and not found:
                complete = ends == [f"scan_out[{index}]"]
                break
            if len(found) != 1 or ends or found[0] in chain:
                break
            chain.append(found[0])
            net = spare.net(found[0], "QN") or spare.net(found[0], "Q")
        members = [name for name in chain if name in spare_flops]
        summary.append(f"{len(members)} of {len(chain)}" + ("" if complete else " (open)"))
        if complete:
            chained.update((name, index) for name in members)

    enable = netlist.pin_net.get(("PIN", "scan_en"))
    enabled = {owner for owner, pin in netlist.reach(enable, lambda owner, pin: owner in spare_flops and pin == "SE")
               if owner != "PIN"} if enable else set()
    problems = [f"{name} in no chain from scan_in to scan_out" for _, _, name in flops if name not in chained]
    problems += [f"{name} SE not on scan_en" for _, _, name in flops if name not in enabled]
    report.item("flop_chain", bool(flops) and bool(ports) and not problems,
                f"{len(chained)} of {len(flops)} spare flops in chains from scan_in to scan_out, "
                f"{len(enabled)} SE pins on scan_en; spare flops per chain {', '.join(summary)}" + listed(problems))


def standard_cell_area(design, masters, sites, halo):
    # Cells stand in the rows, less the banks and their halos. The floorplan
    # cuts the rows around the banks and leaves out short pieces, so the area
    # without rows is kept out too, merged over runs of rows with the same gaps.
    core = core_box(design, sites)
    keepouts = []
    for box in macro_boxes(design, masters).values():
        if box is None:
            raise ParseError("a macro is unplaced")
        lx, ly, ux, uy = box[:4]
        keepouts.append((max(lx - halo[0], core[0]), max(ly - halo[1], core[1]),
                         min(ux + halo[0], core[2]), min(uy + halo[1], core[3])))
    spans = defaultdict(list)
    height = None
    for site, x, y, count, step in design["rows"]:
        width, height = sites[site]
        spans[round(y, 6)].append((x, x + count * (step or width)))
    run = None
    for y in sorted(spans) + [None]:
        gaps = None
        if y is not None:
            gaps, edge = [], core[0]
            for lx, ux in sorted(spans[y]):
                if lx > edge + EPSILON:
                    gaps.append((edge, lx))
                edge = max(edge, ux)
            if edge < core[2] - EPSILON:
                gaps.append((edge, core[2]))
            gaps = tuple(gaps)
        if run and (gaps != run[0] or abs(y - run[2]) > EPSILON):
            keepouts += [(lx, run[1], ux, run[2]) for lx, ux in run[0]]
            run = None
        if y is not None:
            run = (gaps, run[1] if run else y, y + height)
    return core, keepouts


def farthest_point(core, keepouts, centres):
    # The distance to the nearest centre is convex inside each Voronoi cell, so
    # its largest value over the area lies on a vertex of the area, a vertex of
    # the Voronoi diagram, or a crossing of a Voronoi edge with an area edge.
    if not centres:
        return math.inf, ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    segments = []
    for lx, ly, ux, uy in [core] + keepouts:
        segments += [("h", ly, lx, ux), ("h", uy, lx, ux), ("v", lx, ly, uy), ("v", ux, ly, uy)]

    candidates = []
    for axis, at, start, end in segments:
        candidates += [(start, at), (end, at)] if axis == "h" else [(at, start), (at, end)]
    for (axis, at, start, end), (other_axis, other_at, other_start, other_end) in itertools.combinations(segments, 2):
        if axis != other_axis and start <= other_at <= end and other_start <= at <= other_end:
            candidates.append((other_at, at) if axis == "h" else (at, other_at))
    for (ax, ay), (bx, by) in itertools.combinations(centres, 2):
        # points equally far from both: 2 (b - a) . p = |b|^2 - |a|^2
        dx, dy, right = 2 * (bx - ax), 2 * (by - ay), bx * bx + by * by - ax * ax - ay * ay
        for axis, at, start, end in segments:
            if axis == "h" and abs(dx) > EPSILON:
                x = (right - dy * at) / dx
                if start <= x <= end:
                    candidates.append((x, at))
            elif axis == "v" and abs(dy) > EPSILON:
                y = (right - dx * at) / dy
                if start <= y <= end:
                    candidates.append((at, y))
    for (ax, ay), (bx, by), (cx, cy) in itertools.combinations(centres, 3):
        determinant = 2 * (ax * (by - cy) + bx * (cy - ay) + cx * (ay - by))
        if abs(determinant) < EPSILON:
            continue
        a, b, c = ax * ax + ay * ay, bx * bx + by * by, cx * cx + cy * cy
        candidates.append(((a * (by - cy) + b * (cy - ay) + c * (ay - by)) / determinant,
                           (a * (cx - bx) + b * (ax - cx) + c * (bx - ax)) / determinant))

    # a point counts where free area touches it, so that a halo flush with the
    # core edge leaves no line of zero width behind
    def inside(x, y):
        for near_x, near_y in ((x - NEAR, y - NEAR), (x - NEAR, y + NEAR), (x + NEAR, y - NEAR), (x + NEAR, y + NEAR)):
            if (core[0] < near_x < core[2] and core[1] < near_y < core[3]
                    and not any(lx <= near_x <= ux and ly <= near_y <= uy for lx, ly, ux, uy in keepouts)):
                return True
        return False

    worst, where = -1.0, None
    for x, y in candidates:
        if inside(x, y):
            distance = min(math.dist((x, y), centre) for centre in centres)
            if distance > worst:
                worst, where = distance, (x, y)
    return worst, where


def cluster_boxes(spare):
    boxes = {}
    for index, cluster in spare.clusters.items():
        cells = [spare.box(name) for name in cluster.values()]
        if cells and None not in cells:
            boxes[index] = (min(b[0] for b in cells), min(b[1] for b in cells),
                            max(b[2] for b in cells), max(b[3] for b in cells))
    return boxes


def check_spacing(spare, sites, halo, reach, report):
    core, keepouts = standard_cell_area(spare.design, spare.masters, sites, halo)
    boxes = cluster_boxes(spare)
    centres = [((lx + ux) / 2, (ly + uy) / 2) for lx, ly, ux, uy in boxes.values()]
    worst, where = farthest_point(core, keepouts, centres)
    report.item("spacing", bool(centres) and worst <= reach + EPSILON,
                f"every point of the standard-cell area (the rows of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
                f"core less the macros with halo {halo[0]:g} x {halo[1]:g} um, {len(keepouts)} boxes) within {worst:.2f} um of one of "
                f"{len(centres)} cluster centres, farthest at ({where[0]:.2f}, {where[1]:.2f}); reach {reach:g} um")
    return worst, where


def check_compactness(spare, span, report):
    boxes = cluster_boxes(spare)
    spans = {index: (ux - lx) + (uy - ly) for index, (lx, ly, ux, uy) in boxes.items()}
    wide = [f"cluster {index} {value:.2f} um" for index, value in sorted(spans.items()) if value > span + EPSILON]
    unplaced = [f"cluster {index} unplaced" for index in sorted(spare.clusters) if index not in boxes]
    report.item("compactness", bool(spans) and not wide and not unplaced,
                f"cluster boxes of at most {max(spans.values(), default=0.0):.2f} um half-perimeter "
                f"(limit {span:g} um)" + listed(wide + unplaced))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--cells", nargs="+", required=True, help="kind and master of each spare cell, in pairs")
    parser.add_argument("--reach", type=float, required=True, help="um from any point of the standard-cell area to a cluster")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"), help="percent of instances")
    parser.add_argument("--halo", type=float, nargs=2, required=True, metavar=("X", "Y"), help="macro halo, um")
    parser.add_argument("--cluster-span", type=float, required=True, help="largest half-perimeter of a cluster, um")
    parser.add_argument("--clock-tolerance", type=float, required=True,
                        help="um that a spare flop's leaf buffer may lie beyond the nearest leaf buffer")
    args = parser.parse_args()

    report = Report()
    try:
        if len(args.cells) % 2:
            raise ParseError("--cells takes a kind and a master for each spare cell")
        kinds = dict(zip(args.cells[::2], args.cells[1::2]))
        missing = [kind for kind in ROLE_KINDS if kind not in kinds]
        if missing:
            raise ParseError(f"--cells has no {', '.join(missing)}")
        masters, sites = read_lefs(args.lef)
        design = read_def(args.def_file)
        macro_boxes(design, masters)
        status = read_status(args.def_file)
        spare = SpareCells(design, masters, kinds)

        share, counted = check_share(spare, args.share, report)
        check_clusters(spare, report)
        check_masters(spare, report)
        check_fixed(spare, status, report)
        check_ties(spare, report)
        check_outputs(spare, report)
        check_clock(spare, args.clock_tolerance, report)
        check_chains(spare, report)
        worst, where = check_spacing(spare, sites, args.halo, args.reach, report)
        check_compactness(spare, args.cluster_span, report)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"ERROR cannot check: {error}")
        return 2

    print(f"spare cells: {len(spare.clusters)} clusters, {len(spare.cells)} cells, {share:.2f}% of {counted} "
          f"instances; the standard-cell area lies within {worst:.2f} um of a cluster "
          f"(farthest point {where[0]:.2f}, {where[1]:.2f})")
    if report.failed:
        print(f"spare check FAILED: {', '.join(report.failed)}")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
