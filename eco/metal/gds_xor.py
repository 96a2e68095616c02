#!/usr/bin/env python3
"""Layer-by-layer XOR of a metal-only change's GDS against its base: only M1 to M7 and the vias V1 to V6 between them may differ."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

from digest import THREADS, TILE_UM, DigestError, describe, layer_label, layer_names, mask_and_purpose, read_gds

# V7 and V8 join the M8 and M9 power straps to the grid below them, and no
# signal is routed above M7, so both stay with M8 and M9.
CHANGEABLE = re.compile(r"^(M[1-7]|V[1-6])$")


def xor_pieces(base, changed, base_index, changed_index, threads):
    pieces = db.Region()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(0.0, 0.0)
    processor.input("base", base, base.top_cell().cell_index(), base_index)
    processor.input("changed", changed, changed.top_cell().cell_index(), changed_index)
    processor.output("pieces", pieces)
    processor.queue("_output(pieces, base ^ changed)")
    processor.execute("xor")
    return pieces


def labels(layout):
    """Each layer's texts, flat, by string and place."""
    found = defaultdict(Counter)
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), list(layout.layer_indexes()))
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        info = layout.get_info(iterator.layer())
        text = iterator.shape().text.transformed(iterator.trans())
        found[(info.layer, info.datatype)][(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.2's GDS, whose base layers passed the digest check")
    parser.add_argument("--changed", required=True, help="the metal-only change's GDS")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=THREADS)
    args = parser.parse_args()
    start = time.time()
    try:
        names = layer_names(args.layers)
        base, changed = read_gds(args.base), read_gds(args.changed)
    except DigestError as error:
        print(f"ERROR {error}")
        return 2
    if abs(base.dbu - changed.dbu) > 1e-12:
        print(f"ERROR database units differ: {base.dbu:g} um in {args.base}, {changed.dbu:g} um in {args.changed}")
        return 2

    keys = sorted({(info.layer, info.datatype) for layout in (base, changed)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    base_labels, changed_labels = labels(base), labels(changed)
    rows = []
    for key in keys:
        base_index, changed_index = base.layer(*key), changed.layer(*key)
        pieces = xor_pieces(base, changed, base_index, changed_index, args.threads)
        before, after = base_labels.get(key, Counter()), changed_labels.get(key, Counter())
        label_difference = (before - after) + (after - before)
        if pieces.is_empty() and not label_difference:
            continue
        mask = mask_and_purpose(names.get(key, ""))[0]
        rows.append((key, mask, pieces.count(), pieces.area() * base.dbu * base.dbu, sum(label_difference.values()),
                     bool(CHANGEABLE.match(mask))))

    if rows:
        print(f"{'layer':<8} {'name':<20} {'polygons':>9} {'area um2':>12} {'labels':>7}  rule")
    for key, mask, count, area, label_count, changeable in rows:
        layer = f"{key[0]}/{key[1]}"
        print(f"{layer:<8} {layer_label(key, names):<20} {count:>9} {area:>12.4f} {label_count:>7}  "
              f"{'may change' if changeable else 'must stay'}")

    failures = [row for row in rows if not row[5]]
    masks = sorted({mask for _, mask, _, _, _, changeable in rows if changeable},
                   key=lambda mask: (mask[0] == "V", int(mask[1:])))
    print(f"changed layers: {' '.join(masks) if masks else 'none'}")
    for key, _, count, area, label_count, _ in failures:
        print(f"FAIL {describe(key, names)}: {count} polygons of {area:.4f} um2 and {label_count} labels differ, "
              "and only M1 to M7 and V1 to V6 may change")
    elapsed = time.time() - start
    if failures:
        print(f"xor failed: {len(failures)} of {len(keys)} layers that must stay as the base's differ ({elapsed:.0f} s)")
        return 1
    print(f"xor passed: {len(keys)} layers compared, {len(rows)} changed, all within M1 to M7 and V1 to V6 "
          f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
