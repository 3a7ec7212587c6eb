#!/usr/bin/env python3
"""Copy a SPEF without the D_NET sections of the nets named in a file (one name per line).

Usage: spef_drop.py SPEF NAMES OUTPUT

The ECO stage (flow/eco_clock.tcl) reads its input's parasitics again after changing clock nets, and the nets that
it changed keep their estimates from global routing instead of their old extracted wires. A name that the SPEF does
not hold is an error.
"""
import sys

def main(source, names_file, target):
    if not names_file:
        sys.exit(__doc__)
    names = {line.strip() for line in open(names_file) if line.strip()}
    found = set()
    dropped = set()
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        index = {}
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                name = name.strip()
                if name.replace("\\", "") in names or name in names:
                    index[key] = name
            if line.startswith("*D_NET"):
                key = line.split()[1]
                if key in index or key in names:
                    skipping = True
                    dropped.add(index.get(key, key))
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = names - {n.replace("\\", "") for n in dropped} - dropped
    if missing:
        sys.exit("spef_drop: nets not in %s: %s" % (source, " ".join(sorted(missing)[:10])))
    print("spef_drop: %d nets left out" % len(dropped))

if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
