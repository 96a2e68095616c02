#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# taps, fill and decap are left out of the share, since fill alone would lift rvt
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)
MACROS = {"fakeram_256x64"}


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != declared:
        raise ValueError(f"{path}: {declared} components declared, {len(found)} read")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--min-rvt-pct", type=float, default=30.0)
    args = parser.parse_args()

    try:
        found = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL vt: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    physical = 0
    unknown = []
    for name, master in found:
        if master in MACROS:
            continue
        match = FLAVOUR.search(master)
        if not match:
            unknown.append(f"{name} ({master})")
            continue
        if PHYSICAL.match(master):
            physical += 1
            if match.group(1) != "SL":
                continue
        counts[match.group(1)] += 1

    logic = sum(counts.values())
    failures = []
    if unknown:
        failures.append(f"{len(unknown)} instances of unknown flavour, first {unknown[0]}")
    if counts["SL"]:
        failures.append(f"{counts['SL']} SLVT instances")
    if counts["SRAM"]:
        failures.append(f"{counts['SRAM']} SRAM-threshold instances")
    if logic == 0:
        failures.append("no standard-cell instance")
    rvt_pct = 100.0 * counts["R"] / logic if logic else 0.0
    if rvt_pct < args.min_rvt_pct:
        failures.append(f"RVT {rvt_pct:.1f}% of instances, below {args.min_rvt_pct:.0f}%")

    print(f"vt: {logic} logic instances, RVT {counts['R']} ({rvt_pct:.1f}%), "
          f"LVT {counts['L']}, SLVT {counts['SL']}; {physical} physical-only cells not counted")
    for failure in failures:
        print(f"FAIL vt: {failure}")
    if not failures:
        print("PASS vt")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
