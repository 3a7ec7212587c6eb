# Hanoi-ChEst floorplan

import json
import math
import re
import sys

import odb
from openroad import Design, Tech

# Fixed outline
# The frozen netlist at 54% starting utilisation gave a 2:1 core of 312.39 x 156.33 um (runs r07 and r10), and the
# die of 316.71 x 160.65 um is the outline of the integration notes. Synthesis no longer sizes it.
CORE_WIDTH = 312.39
CORE_HEIGHT = 156.33
UTILISATION_LIMIT = 0.56
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
DIE_MARGIN = 2.16
HALO = 2.16
PIN_FACE_MIN = 10.0
BAND_MARGIN = 1.0
# Gap between stacked macros, four rows: abutted, the upper macro's lowest M4 pin sat within spacing of the lower
# macro's obstruction, and 64 router passes left that one M4 spacing (run r15)
STACK_GAP = 4 * ROW_HEIGHT
REGION_DENSITY = 0.5

# Macro row, west to east, with the plan's zone widths at a 250 um core
# R0 puts a macro's pins west and MY puts them east.
ROW = [
    ("zone", "pilot_intake, offset_unit, offset_tracker", 35.0),
    ("macro", r"u_window0[./]u_memory[./]u_macro", "MY"),
    ("zone", "lane pair 0, controls of windows 0 and 1", 40.0),
    ("macro", r"u_window1[./]u_memory[./]u_macro", "R0"),
    ("macro", r"u_coef_path[./]u_coef_bank[./]u_macro", "MY"),
    ("zone", "coef_path", 10.0),
    ("macro", r"u_window2[./]u_memory[./]u_macro", "MY"),
    ("zone", "lane pair 1, controls of windows 2 and 3", 40.0),
    ("macro", r"u_window3[./]u_memory[./]u_macro", "R0"),
    ("macro", r"u_estimate_output[./]u_estimate[01][./]u_macro", "MY"),
    ("zone", "estimate_output", 25.0),
]

# Pass-through stages placed by region, at a third and two thirds of the width
STAGES = [
    ("pass_stage1", r"^u_pass_through\.stage1_", 1.0 / 3.0),
    ("pass_stage2", r"^u_pass_through\.stage2_", 2.0 / 3.0),
]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap(value, grid, up=False):
    steps = value / grid
    return (math.ceil(steps - 1e-9) if up else round(steps)) * grid


def scan_twin_area(db, master):
    match = re.match(r"^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$", master.getName())
    if match:
        twin = db.findMaster("SDF{}x{}_ASAP7_75t_{}".format(*match.groups()))
        if twin:
            master = twin
    return master.getWidth() * master.getHeight()


def outline(synth_db, outline_path):
    tech = Tech()
    design = Design(tech)
    design.readDb(synth_db)
    block = design.getBlock()
    db = block.getDb()
    area_unit = block.getDbUnitsPerMicron() ** 2

    # Sum cell and macro areas, flip-flops at their scan twin's size
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += master.getWidth() * master.getHeight() / area_unit
        else:
            cell_area += scan_twin_area(db, master) / area_unit
            cells += 1

    # Check the netlist against the fixed core
    utilisation = (cell_area + macro_area) / (CORE_WIDTH * CORE_HEIGHT)
    print(f"floorplan: {cells} cells, {cell_area:.1f} um2 with scan flip-flops")
    print(f"floorplan: 7 macros, {macro_area:.1f} um2")
    print(f"floorplan: core {CORE_WIDTH:.3f} x {CORE_HEIGHT:.3f} um, starting utilisation {100 * utilisation:.1f}%")
    if utilisation > UTILISATION_LIMIT:
        sys.exit(f"floorplan: starting utilisation {100 * utilisation:.1f}% exceeds {100 * UTILISATION_LIMIT:.0f}% "
                 "of the fixed outline")

    core = (DIE_MARGIN, DIE_MARGIN, DIE_MARGIN + CORE_WIDTH, DIE_MARGIN + CORE_HEIGHT)
    die = (0.0, 0.0, core[2] + DIE_MARGIN, core[3] + DIE_MARGIN)
    with open(outline_path, "w") as output:
        output.write(" ".join(f"{value:.3f}" for value in die) + "\n")
        output.write(" ".join(f"{value:.3f}" for value in core) + "\n")


def find_macros(block, pattern):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and re.search(pattern, inst.getName())]
    if not found:
        sys.exit(f"floorplan: no macro matches {pattern}")
    return sorted(found, key=lambda inst: inst.getName())


def place_macro(block, inst, x, y, orientation):
    inst.setOrient(orientation)
    inst.setLocation(dbu(block, x), dbu(block, y))
    box = inst.getBBox()
    inst.setLocation(2 * dbu(block, x) - box.xMin(), 2 * dbu(block, y) - box.yMin())
    inst.setPlacementStatus("FIRM")


def place_row(block, core):
    x0, y0, x1, _ = core
    macros = [(entry, find_macros(block, entry[1])) for entry in ROW if entry[0] == "macro"]
    macro_width = sum(microns(block, insts[0].getMaster().getWidth()) for _, insts in macros)
    planned = sum(entry[2] for entry in ROW if entry[0] == "zone")
    scale = (x1 - x0 - macro_width) / planned
    print(f"floorplan: zones scaled by {scale:.3f} to fill {x1 - x0:.1f} um")

    placed = []
    x = x0
    for entry in ROW:
        if entry[0] == "zone":
            width = snap(entry[2] * scale, SITE_WIDTH)
            if width < PIN_FACE_MIN:
                sys.exit(f"floorplan: zone '{entry[1]}' is {width:.1f} um, below {PIN_FACE_MIN} um")
            print(f"floorplan: zone {x - x0:7.2f} to {x - x0 + width:7.2f} um  {entry[1]}")
            x += width
            continue
        insts = find_macros(block, entry[1])
        y = y0
        for inst in insts:
            place_macro(block, inst, x, y, entry[2])
            print(f"floorplan: macro {x - x0:7.2f} um, {entry[2]:>2}  {inst.getName()}")
            placed.append(inst)
            y += microns(block, inst.getMaster().getHeight()) + STACK_GAP
        x += microns(block, insts[0].getMaster().getWidth())
    return placed


def set_halos(block, macros, core):
    # Halo on every side but the core edge
    # The halo is kept as a box, so a side can't be wider than its opposite; an abutting neighbour makes no difference.
    halos = {}
    for inst in macros:
        bottom = 0.0 if inst.getBBox().yMin() == dbu(block, core[1]) else HALO
        sides = [HALO, bottom, HALO, HALO]
        inst.setHalo(*(dbu(block, value) for value in sides), False)
        halos[inst.getName()] = sides
    return halos


def set_regions(block, core, band_bottom):
    regions = {}
    for name, pattern, fraction in STAGES:
        members = [inst for inst in block.getInsts() if re.search(pattern, inst.getName())]
        if not members:
            sys.exit(f"floorplan: no instance matches {pattern}")
        area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                   for inst in members)
        height = core[3] - band_bottom
        width = max(PIN_FACE_MIN, snap(area / REGION_DENSITY / height, SITE_WIDTH, up=True))
        centre = core[0] + fraction * (core[2] - core[0])
        box = (snap(centre - width / 2, SITE_WIDTH), band_bottom, snap(centre + width / 2, SITE_WIDTH), core[3])
        # Fence each stage; the placers honour a region only through its group
        region = odb.dbRegion_create(block, name)
        region.setRegionType("EXCLUSIVE")
        odb.dbBox_create(region, *(dbu(block, value) for value in box))
        group = odb.dbGroup_create(region, name)
        for inst in members:
            group.addInst(inst)
        print(f"floorplan: region {name}, {len(members)} cells, x {box[0]:.1f} to {box[2]:.1f} um")
        regions[name] = {"box": box, "cells": len(members)}
    return regions


def bus_bits(block, prefix):
    def index(bterm):
        match = re.search(r"\[(\d+)\]$", bterm.getName())
        return int(match.group(1)) if match else -1
    return sorted((b for b in block.getBTerms() if re.match(prefix, b.getName())), key=index)


def place_pins(design, block, die, core, band_bottom, macro_top, row_start):
    placed = {}

    def place(bterm, edge, layer, position):
        name = bterm.getName()
        if edge in ("west", "east"):
            x = die[0] if edge == "west" else die[2]
            location = (x, position)
            size = (0.24, 0.024) if layer == "M4" else (0.256, 0.032)
        else:
            y = die[1] if edge == "south" else die[3]
            location = (position, y)
            size = (0.024, 0.24) if layer == "M5" else (0.032, 0.256)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
            f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
        placed[name] = {"edge": edge, "layer": layer}

    def spread(names, low, high):
        pitch = (high - low) / len(names)
        return [low + pitch * (index + 0.5) for index in range(len(names))]

    # Bus pins in the north band, bit i level on both sides
    bus_in = bus_bits(block, r"^pass_in_")
    bus_out = bus_bits(block, r"^pass_out_")
    heights = spread(bus_in, band_bottom + BAND_MARGIN, core[3] - BAND_MARGIN)
    for index, (pin_in, pin_out, y) in enumerate(zip(bus_in, bus_out, heights)):
        layer = "M4" if index % 2 == 0 else "M6"
        place(pin_in, "west", layer, y)
        place(pin_out, "east", layer, y)

    # Pilot pins west and estimate pins east, below the band
    for edge, prefix in (("west", r"^pilot_"), ("east", r"^est_")):
        pins = bus_bits(block, prefix)
        for index, (bterm, y) in enumerate(zip(pins, spread(pins, core[1] + BAND_MARGIN, macro_top - BAND_MARGIN))):
            place(bterm, edge, "M4" if index % 2 == 0 else "M6", y)

    # North: slot pins west of clk_core, ring pins east of it
    centre = (die[0] + die[2]) / 2
    west = bus_bits(block, r"^slot_") + bus_bits(block, r"^rst_core_n$")
    east = bus_bits(block, r"^clk_ring$") + bus_bits(block, r"^rst_ring_n$") + bus_bits(block, r"^ring_")
    place(bus_bits(block, r"^clk_core$")[0], "north", "M7", centre)
    for index, (bterm, x) in enumerate(zip(west, spread(west, centre - 4 - len(west), centre - 4))):
        place(bterm, "north", "M5" if index % 2 == 0 else "M7", x)
    for index, (bterm, x) in enumerate(zip(east, spread(east, centre + 4, centre + 4 + len(east)))):
        place(bterm, "north", "M5" if index % 2 == 0 else "M7", x)

    # South: scan and test pins west of the macro row
    test = bus_bits(block, r"^scan_en$") + bus_bits(block, r"^test_mode$") + bus_bits(block, r"^scan_in") \
        + bus_bits(block, r"^scan_out")
    for index, (bterm, x) in enumerate(zip(test, spread(test, core[0] + 1, row_start - 1))):
        place(bterm, "south", "M5" if index % 2 == 0 else "M7", x)

    missing = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
               and (b.getName() not in placed or not b.getBPins())]
    if missing:
        sys.exit(f"floorplan: ports without a place: {missing[:10]}")
    return placed


def place(floorplan_db, output_db, report_path):
    tech = Tech()
    design = Design(tech)
    design.readDb(floorplan_db)
    block = design.getBlock()
    die_box = block.getDieArea()
    core_box = block.getCoreArea()
    die = tuple(microns(block, v) for v in (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax()))
    core = tuple(microns(block, v) for v in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax()))
    print(f"floorplan: die {die}, core {core}")

    macros = place_row(block, core)
    macro_top = max(microns(block, inst.getBBox().yMax()) for inst in macros)
    band_bottom = macro_top + HALO
    print(f"floorplan: north band {band_bottom:.1f} to {core[3]:.1f} um ({core[3] - band_bottom:.1f} um)")
    halos = set_halos(block, macros, core)
    regions = set_regions(block, core, band_bottom)
    row_start = min(microns(block, inst.getBBox().xMin()) for inst in macros)
    pins = place_pins(design, block, die, core, band_bottom, macro_top, row_start)

    # Starting utilisation: cells and macros over the core
    area_unit = block.getDbUnitsPerMicron() ** 2
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / area_unit
    utilisation = used / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"floorplan: starting utilisation {100 * utilisation:.1f}%")

    report = {
        "die": die, "core": core, "utilisation": utilisation, "band_bottom": band_bottom,
        "macros": {inst.getName(): {"orientation": inst.getOrient(), "halo": halos[inst.getName()]} for inst in macros},
        "regions": regions, "pins": pins,
    }
    with open(report_path, "w") as output:
        json.dump(report, output, indent=1)
    design.writeDb(output_db)


def main():
    if sys.argv[1] == "outline":
        outline(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "place":
        place(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: floorplan.py outline SYNTH_DB OUTLINE | place FLOORPLAN_DB OUTPUT_DB REPORT")


main()
