#!/usr/bin/env python3
"""usage: def_sections.py BASE.def REVISION.def SECTION...

Fails unless each named section (SPECIALNETS, COMPONENTS, PINS) is the same text in both
DEF files. A metal-only ECO keeps the grid, the cells and the pins of its base exactly.
"""
import hashlib
import sys


def section(path, name):
    digest = hashlib.sha256()
    inside = False
    lines = 0
    with open(path) as file:
        for line in file:
            if line.startswith(name + " "):
                inside = True
            if inside:
                digest.update(line.encode())
                lines += 1
                if line.startswith("END " + name):
                    return digest.hexdigest(), lines
    sys.exit(f"def_sections: {path} has no complete {name} section")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[0])
    base, revision, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    differ = 0
    for name in names:
        (base_digest, base_lines), (revision_digest, revision_lines) = section(base, name), section(revision, name)
        same = base_digest == revision_digest
        differ += not same
        print(f"{'PASS' if same else 'FAIL'} {name}: {base_lines} lines in the base, {revision_lines} in the "
              f"revision, {'the same' if same else 'different'}")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
