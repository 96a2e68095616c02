#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut", "swap"])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    pins = [match for match in SCAN_INPUT.finditer(text) if not match.group(1).strip().startswith("scan_in")]
    if len(pins) < 8:
        print(f"break_chain: {args.netlist} has {len(pins)} stitched scan inputs")
        return 1

    # one pin from the middle of the netlist, or two from its quarters
    if args.fault == "cut":
        chosen = [pins[len(pins) // 2]]
        replacements = [".SI()"]
    else:
        chosen = [pins[len(pins) // 4], pins[3 * len(pins) // 4]]
        if chosen[0].group(1).strip() == chosen[1].group(1).strip():
            print("break_chain: the two scan inputs share a net")
            return 1
        replacements = [chosen[1].group(0), chosen[0].group(0)]

    pieces = []
    last = 0
    for match, replacement in sorted(zip(chosen, replacements), key=lambda pair: pair[0].start()):
        pieces += [text[last:match.start()], replacement]
        last = match.end()
    pieces.append(text[last:])
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(pieces))
    nets = ", ".join(match.group(1).strip() for match in chosen)
    print(f"break_chain: {args.fault} at SI({nets}) in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
