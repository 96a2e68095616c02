#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"(?m)^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\(([^;]*)\);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--flop", default="u_egress.eg_valid$")
    args = parser.parse_args()

    text = args.netlist.read_text()
    flops = [match for match in INSTANCE.finditer(text)
             if args.flop in match.group(2) and re.search(r"\.D\(", match.group(3))
             and re.search(r"\.QN\(", match.group(3))]
    if len(flops) != 1:
        print(f"unreset_flop: {len(flops)} flops named like {args.flop} in {args.netlist}, one expected")
        return 1

    # the flop reloads its own output, so it keeps whatever it started with
    match = flops[0]
    output = re.search(r"\.QN\(([^()]*)\)", match.group(3)).group(1)
    pins = re.sub(r"\.D\([^()]*\)", f".D({output})", match.group(3), count=1)
    patched = text[:match.start(3)] + pins + text[match.end(3):]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(patched)
    print(f"unreset_flop: {match.group(2).strip()} reloads its output in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
