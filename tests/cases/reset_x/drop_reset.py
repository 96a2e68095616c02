#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--register", default="eg_start")
    args = parser.parse_args()

    text = args.source.read_text()
    name = re.escape(args.register)
    # the register alone, or within a concatenation
    line = re.compile(rf"^[ \t]*(\{{[^}}\n]*\b{name}\b[^}}\n]*\}}|{name})\s*<=\s*'0;[ \t]*\n", re.M)
    found = [match.group(0) for match in line.finditer(text)]
    if len(found) != 1:
        print(f"drop_reset: {len(found)} reset assignments of {args.register} in {args.source}, one expected")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(line.sub("", text))
    print(f"drop_reset: '{found[0].strip()}' left out of {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
