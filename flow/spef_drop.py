#!/usr/bin/env python3
"""Copy a SPEF without the D_NET sections of the nets named in a file (one name per line).

Usage: spef_drop.py SPEF NAMES OUTPUT

The ECO stage (flow/eco_clock.tcl) reads its input's parasitics again after changing clock nets, and the nets that
it changed keep their estimates from global routing instead of their old extracted wires. A name that the SPEF does
not hold is an error. A name that its name map holds without a D_NET section is a net without extracted wires (on
run r21's ECO round, two tree nets onto which clock gates were re-hung); it has nothing to drop and is counted apart.
"""
import sys

def main(source, names_file, target):
    if not names_file:
        sys.exit(__doc__)
    names = {line.strip() for line in open(names_file) if line.strip()}
    mapped = set()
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
                    mapped.add(name)
            if line.startswith("*D_NET"):
                key = line.split()[1]
                if key in index or key in names:
                    skipping = True
                    dropped.add(index.get(key, key))
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    known = dropped | mapped
    missing = names - {n.replace("\\", "") for n in known} - known
    if missing:
        sys.exit("spef_drop: nets not in %s: %s" % (source, " ".join(sorted(missing)[:10])))
    unwired = mapped - dropped
    print("spef_drop: %d nets left out, %d named nets without extracted wires" % (len(dropped), len(unwired)))

if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
