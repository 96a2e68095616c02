"""Names the stages whose inputs differ between two stage-input records.

Each record (make stage-inputs) holds, for every stage, a line '== NAME'
followed by its files' checksums and its settings. The names are printed in
the record's order; a stage found in one record only counts as changed.
"""

import sys


def stages(path):
    """Stage name to its lines, in the record's order."""
    entries = {}
    name = None
    with open(path) as record:
        for line in record:
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if line.startswith("== "):
                name = line[3:]
                if name in entries:
                    raise SystemExit(f"ERROR {path}: stage {name} twice")
                entries[name] = []
            elif name is None:
                raise SystemExit(f"ERROR {path}: a line before the first stage: {line!r}")
            else:
                entries[name].append(line)
    if not entries:
        raise SystemExit(f"ERROR {path}: no stage")
    return entries


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: stage_inputs_diff.py RECORD BUILT")
    before, after = stages(sys.argv[1]), stages(sys.argv[2])
    names = list(before) + [name for name in after if name not in before]
    changed = [name for name in names if before.get(name) != after.get(name)]
    print(" ".join(changed) if changed else "none")


if __name__ == "__main__":
    main()
