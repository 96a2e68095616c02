#!/usr/bin/env python3
"""Digest of a layout's base layers and placed instances, written once from the signed-off build and compared with a rebuild."""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

TILE_UM = 20.0
THREADS = 4
ROW_CHECKSUM_CHARS = 16
LISTED_ROWS = 20
GROUP_LINE = re.compile(r"^group (row \d+|y -?\d+|unplaced)(?: y_um (\S+))? instances (\d+) checksum (\w+)$")

BASE_RULE = """\
Base layers are every layer and datatype of the GDS except the metals M1 to M9,
the vias V1 to V9 between and above them, pins and labels, as the kit's KLayout
layer properties name them. They are the layers below M1 (V0, which joins the
cells' local layers to M1, among them), the implant and threshold layers and
the cells' boundaries, none of which a metal-only change may touch. Each is
merged flat in tiles of TILE um from the origin and summed as the SHA-256 of
its sorted polygons; the instances of the DEF are summed row by row from their
name, master, x and orientation."""


class DigestError(Exception):
    pass


def layer_names(path):
    """GDS layer and datatype to the name that the layer properties give it."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise DigestError(f"layer properties {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if match:
            name = " ".join((properties.findtext("name") or "").split())
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise DigestError(f"layer properties {path}: no layer named")
    return names


def mask_and_purpose(name):
    """('M1', 'drawing') from a name such as '19 / 0 M1 drawing'."""
    match = re.match(r"^\d+\s*/\s*\d+\s+(\S+)\s*(.*)$", name)
    return (match.group(1), match.group(2).lower()) if match else ("", "")


def layer_kind(name):
    """One of base, metal, via, pin, label or text."""
    mask, purpose = mask_and_purpose(name)
    if purpose in ("pin", "label"):
        return purpose
    if mask == "TEXT":
        return "text"
    if re.fullmatch(r"M[1-9]", mask):
        return "metal"
    if re.fullmatch(r"V[1-9]", mask):
        return "via"
    return "base"


def layer_label(key, names):
    return re.sub(r"^\d+\s*/\s*\d+\s*", "", names.get(key, "")) or "unnamed"


def describe(key, names):
    return f"{key[0]}/{key[1]} ({layer_label(key, names)})"


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DigestError(f"{path}: {error}")
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        raise DigestError(f"{path}: not one top cell")
    return layout


def merged_pieces(layout, layer_index, tile_um, threads):
    """The layer merged flat, cut into tiles on a grid from the origin."""
    pieces = db.Region()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.tile_origin(0.0, 0.0)
    processor.input("shapes", layout, layout.top_cell().cell_index(), layer_index)
    processor.output("pieces", pieces)
    processor.queue("_output(pieces, shapes.merged)")
    processor.execute("merge")
    return pieces


def layer_digests(layout, names, tile_um, threads):
    digests = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        if layer_kind(names.get(key, "")) != "base":
            continue
        pieces = merged_pieces(layout, layer_index, tile_um, threads)
        if pieces.is_empty():
            continue
        text = "\n".join(sorted(polygon.to_s() for polygon in pieces.each()))
        area = pieces.area() * layout.dbu * layout.dbu
        digests[key] = (pieces.count(), f"{area:.6f}", hashlib.sha256(text.encode()).hexdigest())
    return digests


def read_def(path):
    """Row heights, die area and placed components of a DEF, read up to the end of its components."""
    rows = set()
    die = None
    units = None
    components = []
    statement = ""
    in_components = False
    try:
        with open(path) as handle:
            for line in handle:
                if not in_components:
                    if line.startswith("ROW "):
                        rows.add(int(line.split()[4]))
                    elif line.startswith("DIEAREA"):
                        die = " ".join(re.findall(r"-?\d+", line))
                    elif line.startswith("UNITS DISTANCE MICRONS"):
                        units = int(line.split()[3])
                    elif line.startswith("COMPONENTS"):
                        in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    raise DigestError(f"{path}: unreadable component {statement.strip()!r}")
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                if place:
                    components.append((match.group(1), match.group(2), int(place.group(1)), int(place.group(2)),
                                       place.group(3)))
                else:
                    components.append((match.group(1), match.group(2), None, None, "unplaced"))
                statement = ""
    except OSError as error:
        raise DigestError(f"{path}: {error}")
    if not in_components or not rows or die is None or not units:
        raise DigestError(f"{path}: no units, rows, die area or components")
    return units, sorted(rows), die, components


def instance_digests(rows, components):
    """Instances by master, and each row's count and checksum; an instance off every row is grouped by its y."""
    row_of = {y: index for index, y in enumerate(rows)}
    masters = Counter(master for _, master, _, _, _ in components)
    grouped = defaultdict(list)
    for name, master, x, y, orientation in components:
        group = f"row {row_of[y]}" if y in row_of else ("unplaced" if y is None else f"y {y}")
        grouped[group].append(f"{name} {master} {x} {orientation}")
    groups = {}
    for group, lines in grouped.items():
        text = "\n".join(sorted(lines))
        groups[group] = (len(lines), hashlib.sha256(text.encode()).hexdigest()[:ROW_CHECKSUM_CHARS])
    return masters, groups


def group_order(group):
    kind, _, value = group.partition(" ")
    return (kind != "row", int(value) if value.lstrip("-").isdigit() else 0, group)


def file_checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def take(gds, def_file, names, tile_um, threads):
    layout = read_gds(gds)
    units, rows, die, components = read_def(def_file)
    masters, groups = instance_digests(rows, components)
    return {
        "dbu": f"{layout.dbu:g}",
        "die": die,
        "layers": layer_digests(layout, names, tile_um, threads),
        "instances": len(components),
        "masters": dict(masters),
        "groups": groups,
        "rows": {group: f"{rows[int(group.split()[1])] / units:.3f}" for group in groups if group.startswith("row ")},
    }


def write(args, names):
    digest = take(args.gds, args.def_file, names, TILE_UM, args.threads)
    lines = [
        f"# generated by {args.generated_by} (eco/metal/digest.py write)",
        "# from release 1.2's signed-off layout; make metal-base-check compares release 1.2's",
        "# rebuilt layout with it",
        "#",
    ]
    lines += ["# " + line for line in BASE_RULE.replace("TILE", f"{TILE_UM:g}").splitlines()]
    lines += [
        f"source {Path(args.gds).resolve()} sha256 {file_checksum(args.gds)}",
        f"source {Path(args.def_file).resolve()} sha256 {file_checksum(args.def_file)}",
        f"tile_um {TILE_UM:g}",
        f"dbu {digest['dbu']}",
        f"die {digest['die']}",
    ]
    for key in sorted(digest["layers"]):
        count, area, checksum = digest["layers"][key]
        label = layer_label(key, names).replace(" ", "_")
        lines.append(f"layer {key[0]}/{key[1]} {label} polygons {count} area_um2 {area} sha256 {checksum}")
    lines.append(f"instances {digest['instances']}")
    for master in sorted(digest["masters"]):
        lines.append(f"master {master} {digest['masters'][master]}")
    for group in sorted(digest["groups"], key=group_order):
        count, checksum = digest["groups"][group]
        y = f" y_um {digest['rows'][group]}" if group in digest["rows"] else ""
        lines.append(f"group {group}{y} instances {count} checksum {checksum}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"digest: {len(digest['layers'])} base layers, {digest['instances']} instances of "
          f"{len(digest['masters'])} masters in {len(digest['groups'])} groups, written to {args.out}")


def read_digest(path):
    digest = {"layers": {}, "masters": {}, "groups": {}, "rows": {}}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DigestError(f"digest {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "layer":
                layer, datatype = map(int, fields[1].split("/"))
                digest["layers"][(layer, datatype)] = (int(fields[4]), fields[6], fields[8])
            elif fields[0] == "master":
                digest["masters"][fields[1]] = int(fields[2])
            elif fields[0] == "group":
                match = GROUP_LINE.match(line)
                digest["groups"][match.group(1)] = (int(match.group(3)), match.group(4))
                if match.group(2):
                    digest["rows"][match.group(1)] = match.group(2)
            elif fields[0] == "tile_um":
                digest["tile_um"] = float(fields[1])
            elif fields[0] == "instances":
                digest["instances"] = int(fields[1])
            elif fields[0] in ("dbu", "die"):
                digest[fields[0]] = " ".join(fields[1:])
            elif fields[0] != "source":
                raise ValueError(fields[0])
        except (ValueError, IndexError, AttributeError):
            raise DigestError(f"digest {path}, line {number}: unreadable {line!r}")
    missing = [field for field in ("tile_um", "instances", "dbu", "die") if field not in digest]
    if missing or not digest["layers"] or not digest["groups"]:
        raise DigestError(f"digest {path}: incomplete ({', '.join(missing) or 'no layers or groups'})")
    return digest


def compare(expected, found, names):
    failures = []
    for field in ("dbu", "die"):
        if expected[field] != found[field]:
            failures.append(f"FAIL {field}: {expected[field]} in the digest, {found[field]} here")

    for key in sorted(set(expected["layers"]) | set(found["layers"])):
        before, after = expected["layers"].get(key), found["layers"].get(key)
        if before == after:
            continue
        if before is None or after is None:
            where = "here only" if before is None else "in the digest only"
            failures.append(f"FAIL layer {describe(key, names)}: {where}")
        else:
            failures.append(f"FAIL layer {describe(key, names)}: {before[0]} polygons of {before[1]} um2 in the digest, "
                            f"{after[0]} of {after[1]} um2 here, checksum {'equal' if before[2] == after[2] else 'differs'}")

    if expected["instances"] != found["instances"]:
        failures.append(f"FAIL instances: {expected['instances']} in the digest, {found['instances']} here")
    for master in sorted(set(expected["masters"]) | set(found["masters"])):
        before, after = expected["masters"].get(master, 0), found["masters"].get(master, 0)
        if before != after:
            failures.append(f"FAIL master {master}: {before} in the digest, {after} here")

    changed = [group for group in sorted(set(expected["groups"]) | set(found["groups"]), key=group_order)
               if expected["groups"].get(group) != found["groups"].get(group)]
    for group in changed[:LISTED_ROWS]:
        before, after = expected["groups"].get(group, (0, "none")), found["groups"].get(group, (0, "none"))
        y = expected["rows"].get(group, found["rows"].get(group))
        where = f" (y {y} um)" if y is not None else ""
        failures.append(f"FAIL {group}{where}: {before[0]} instances in the digest, {after[0]} here, "
                        f"checksum {'equal' if before[1] == after[1] else 'differs'}")
    if len(changed) > LISTED_ROWS:
        failures.append(f"FAIL {len(changed) - LISTED_ROWS} more rows differ")
    changed_layers = sum(1 for line in failures if line.startswith("FAIL layer "))
    return failures, changed_layers, len(changed)


def check(args, names):
    expected = read_digest(args.digest)
    found = take(args.gds, args.def_file, names, expected["tile_um"], args.threads)
    failures, changed_layers, changed_rows = compare(expected, found, names)
    for line in failures:
        print(line)
    if failures:
        print(f"base check failed: {changed_layers} base layers and {changed_rows} rows differ from {args.digest}")
        return 1
    print(f"base check passed: {len(found['layers'])} base layers and {found['instances']} instances in "
          f"{len(found['groups'])} groups equal to {args.digest}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--digest", help="the committed digest, for check")
    parser.add_argument("--out", help="the digest to write")
    parser.add_argument("--generated-by", default="eco/metal/digest.py", help="the command, for the digest's first line")
    parser.add_argument("--threads", type=int, default=THREADS)
    args = parser.parse_args()
    try:
        names = layer_names(args.layers)
        if args.action == "write":
            if not args.out:
                raise DigestError("write needs --out")
            write(args, names)
            return 0
        if not args.digest:
            raise DigestError("check needs --digest")
        return check(args, names)
    except DigestError as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
