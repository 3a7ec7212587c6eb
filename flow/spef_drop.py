#!/usr/bin/env python3
"""Copy a SPEF without the D_NET sections of the nets named in a file (one name per line), or with those sections
taken from a second SPEF.

Usage: spef_drop.py SPEF NAMES OUTPUT [ESTIMATE]

The ECO stage (flow/eco_clock.tcl) reads its input's parasitics again after changing clock nets, and the nets that
it changed must be timed on their estimates from global routing instead of their old extracted wires. A name that
the SPEF does not hold is an error. A name that its name map holds without a D_NET section is a net without
extracted wires (on run r21's ECO round, two tree nets onto which clock gates were re-hung); it has nothing to drop
and is counted apart.

With ESTIMATE (the estimator's SPEF of the same corner, from estimate_parasitics -spef_file), each named net's
D_NET section is copied from it into the output, its capacitances and resistances converted to the units of SPEF.
Reading a SPEF replaces every parasitic that the timer held for that corner, also the estimates of nets that the
file lacks: on run r21's ECO round the changed clock nets were timed with no wire at all (a leaf net of ten loads
read 4.4 fF of pin capacitance and no wire delay), and setup read -114.9 ps against -32.8 ps before the changes.
A named net that ESTIMATE lacks is an error, unless the SPEF holds it without wires as well: on run r21's round
the two tree nets above had been leaf buffers without loads, with no wire and no global route, so the estimator had
nothing to give for the gate copies hung on them, and they are timed without wire until the round routes them.
"""
import re
import sys

UNITS = {"C_UNIT": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
         "R_UNIT": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}}


def units(path):
    """Farads and ohms of one unit of the file's capacitances and resistances."""
    found = {}
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if len(fields) == 3 and fields[0][1:] in UNITS:
                kind = fields[0][1:]
                scale = UNITS[kind].get(fields[2].upper())
                if scale is None:
                    sys.exit("spef_drop: unknown unit %s in %s" % (line.strip(), path))
                found[kind] = float(fields[1]) * scale
            if line.startswith("*D_NET"):
                break
    for kind in UNITS:
        if kind not in found:
            sys.exit("spef_drop: no *%s in %s" % (kind, path))
    return found["C_UNIT"], found["R_UNIT"]


def plain(name):
    return name.replace("\\", "")


def estimated_sections(path, names, cap_scale, res_scale):
    """The D_NET sections of the named nets in ESTIMATE, by plain name, with their values scaled."""
    index = {}
    sections = {}
    current = None
    mode = None
    in_map = False
    number = re.compile(r"^[-+0-9.eE]+$")
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                index[key] = name.strip()
                continue
            in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                name = plain(index.get(fields[1], fields[1]))
                if name in names:
                    if index:
                        sys.exit("spef_drop: %s names its nets by a name map; only plain names are read" % path)
                    current = name
                    mode = None
                    sections[name] = ["*D_NET %s %.6g\n" % (fields[1], float(fields[2]) * cap_scale)]
                continue
            if current is None:
                continue
            fields = line.split()
            if line.startswith("*END"):
                sections[current].append(line)
                current = None
            elif line.startswith("*CAP"):
                mode = "cap"
                sections[current].append(line)
            elif line.startswith("*RES"):
                mode = "res"
                sections[current].append(line)
            elif line.startswith("*"):
                mode = None
                sections[current].append(line)
            elif mode in ("cap", "res") and fields:
                if len(fields) not in (3, 4) or not number.match(fields[-1]):
                    sys.exit("spef_drop: unparsed line in %s: %s" % (path, line.strip()))
                scale = cap_scale if mode == "cap" else res_scale
                sections[current].append(" ".join(fields[:-1] + ["%.6g" % (float(fields[-1]) * scale)]) + "\n")
            else:
                sections[current].append(line)
    if current is not None:
        sys.exit("spef_drop: %s ends inside the section of %s" % (path, current))
    return sections


def main(source, names_file, target, estimate=None):
    names = {line.strip() for line in open(names_file) if line.strip()}
    plain_names = {plain(name) for name in names}
    added = {}
    if estimate:
        (source_cap, source_res), (estimate_cap, estimate_res) = units(source), units(estimate)
        added = estimated_sections(estimate, plain_names, estimate_cap / source_cap, estimate_res / source_res)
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
                if plain(name) in plain_names or name in names:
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
        for name in sorted(added):
            out.write("\n")
            out.writelines(added[name])
    known = dropped | mapped
    missing = plain_names - {plain(n) for n in known}
    if missing:
        sys.exit("spef_drop: nets not in %s: %s" % (source, " ".join(sorted(missing)[:10])))
    unwired = {plain(n) for n in mapped - dropped}
    lacking = set()
    if estimate:
        lacking = plain_names - set(added)
        if lacking - unwired:
            sys.exit("spef_drop: nets not in %s: %s" % (estimate, " ".join(sorted(lacking - unwired)[:10])))
    print("spef_drop: %d nets left out, %d named nets without extracted wires, %d estimated nets put in, "
          "%d named nets without wires or estimate" % (len(dropped), len(unwired), len(added), len(lacking)))


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(*sys.argv[1:])
