# Floorplan and scan targets

import json
import re
import sys

import odb

TARGET_UTILISATION = 0.54
UTILISATION_TOLERANCE = 0.01
ASPECT = 2.0
HALO_MIN = 2.16
# Stacked macros stand four rows apart in the plan's floorplan section
STACK_GAP_MAX = 1.08
PIN_FACE_MIN = 10.0
SETTINGS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7", "MACRO_ROWS_HALO_X": "2.16",
            "MACRO_ROWS_HALO_Y": "2.16", "CORNERS": "slow fast"}
ASSIGNMENT = re.compile(r"^(export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(=|:=|\?=|\+=)\s*(.*)$")
DIRECTIVE = re.compile(r"^(ifeq|ifneq|ifdef|ifndef|else|endif|\$\(error|\$\(warning|include|-include)\b")
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}

failures = []


def fail(message):
    failures.append(message)
    print(f"floorplan_check: FAIL, {message}")


def read_settings(path):
    # Every line must be a comment, an assignment or a make directive
    values = {}
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = ASSIGNMENT.match(text)
        if match:
            values[match.group(2)] = " ".join(match.group(4).split())
        elif not DIRECTIVE.match(text):
            fail(f"{path} line {number} is not understood: {text}")
    return values


def check_settings(values):
    for name, wanted in SETTINGS.items():
        if values.get(name) != wanted:
            fail(f"setting {name} is {values.get(name)!r}, the target is {wanted!r}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(block, report):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    if abs(width / height - ASPECT) > 0.02 * ASPECT:
        fail(f"core is {width:.1f} x {height:.1f} um, not {ASPECT:.0f}:1")
    start = report["utilisation"]
    if abs(start - TARGET_UTILISATION) > UTILISATION_TOLERANCE:
        fail(f"starting utilisation {100 * start:.1f}%, the target is {100 * TARGET_UTILISATION:.0f}%")
    area_unit = block.getDbUnitsPerMicron() ** 2
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP"))) / area_unit
    print(f"floorplan_check: core {width:.1f} x {height:.1f} um, utilisation {100 * start:.1f}% at the start, "
          f"{100 * used / (width * height):.1f}% now")


def overlapping(first, second):
    return first.xMax() > second.xMin() and first.xMin() < second.xMax() \
        and first.yMax() > second.yMin() and first.yMin() < second.yMax()


def legalized(block):
    # Every cell on a row and on its site grid: positions of a global placement are not
    rows = {}
    for row in block.getRows():
        rows.setdefault(row.getOrigin()[1], []).append(row)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        fits = False
        for row in rows.get(y, []):
            site = row.getSite().getWidth()
            box = row.getBBox()
            if box.xMin() <= x < box.xMax() and (x - row.getOrigin()[0]) % site == 0:
                fits = True
                break
        if not fits:
            return False
    return True


def check_macros(block, placed):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 7:
        fail(f"{len(macros)} macros, the plan has 7")
    boxes = {}
    for inst in macros:
        box = inst.getBBox()
        boxes[inst.getName()] = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    halos = []
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        orientation = inst.getOrient()
        if orientation not in ("R0", "MY"):
            fail(f"{name} is {orientation}, only R0 and MY keep the pins on a vertical edge")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        # On the core edge, or stacked over another macro of the same column at most the plan's gap above it
        resting = box.yMin() == core.yMin() or any(
            other.xMin() == box.xMin() and other.xMax() == box.xMax()
            and other.yMax() <= box.yMin() <= other.yMax() + round(STACK_GAP_MAX * block.getDbUnitsPerMicron())
            for other_name, other in boxes.items() if other_name != name)
        if not inside or not resting:
            fail(f"{name} is neither on the south core edge nor stacked at most {STACK_GAP_MAX} um over a macro of its column")

        # Halo on every side but the core edge
        halo = inst.getTransformedHalo()
        if halo is None:
            fail(f"{name} has no halo")
            continue
        sides = [microns(block, value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
        needed = [HALO_MIN, 0.0 if box.yMin() == core.yMin() else HALO_MIN, HALO_MIN, HALO_MIN]
        if any(side < need - 1e-6 for side, need in zip(sides, needed)):
            fail(f"{name} halo {sides} is below {HALO_MIN} um")
        halos.append((name, odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                     box.xMax() + halo.xMax(), box.yMax() + halo.yMax())))

        # Cells in front of the pin edge
        face = PIN_FACE_MIN * block.getDbUnitsPerMicron()
        if orientation == "MY":
            strip = odb.Rect(box.xMax(), box.yMin(), box.xMax() + int(face), box.yMax())
        else:
            strip = odb.Rect(box.xMin() - int(face), box.yMin(), box.xMin(), box.yMax())
        if strip.xMin() < core.xMin() or strip.xMax() > core.xMax():
            fail(f"{name} pin edge has less than {PIN_FACE_MIN} um of core in front")
        for other, other_box in boxes.items():
            if other != name and overlapping(strip, other_box):
                fail(f"{name} pin edge faces {other} within {PIN_FACE_MIN} um")

    # Keep-outs: no row inside a halo, and once legal no cell
    for row in block.getRows():
        box = row.getBBox()
        for name, keep_out in halos:
            if overlapping(box, keep_out):
                fail(f"row {row.getName()} runs into the halo of {name}")
    intruders = 0
    for inst in (block.getInsts() if placed else []):
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, keep_out in halos:
            if overlapping(box, keep_out):
                intruders += 1
                break
    if intruders:
        fail(f"{intruders} cells lie inside macro halos")
    print(f"floorplan_check: {len(macros)} macros, orientations {sorted({m.getOrient() for m in macros})}")
    return min((b.xMin() for b in boxes.values()), default=core.xMin())


def check_regions(block, report, placed):
    # Pass-through stages inside their fences
    regions = {region.getName(): region for region in block.getRegions()}
    for name, planned in report["regions"].items():
        region = regions.get(name)
        if region is None:
            fail(f"region {name} is missing")
            continue
        fence = [odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()]
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        if len(members) != planned["cells"]:
            fail(f"region {name} holds {len(members)} cells, the floorplan put {planned['cells']} in it")
        outside = [inst.getName() for inst in members if placed and inst.isPlaced()
                   and not any(box.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax()
                               and box.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= box.yMax()
                               for box in fence)]
        if outside:
            fail(f"{len(outside)} cells of region {name} lie outside it, such as {outside[0]}")
    print(f"floorplan_check: {len(report['regions'])} fenced regions")


def expected_edge(name):
    rules = [(r"^pass_in_", "west"), (r"^pilot_", "west"), (r"^pass_out_", "east"), (r"^est_", "east"),
             (r"^(slot_|ring_|clk_|rst_)", "north"), (r"^(scan_|test_mode)", "south")]
    for pattern, edge in rules:
        if re.match(pattern, name):
            return edge
    return None


def check_pins(block, report, row_start):
    die = block.getDieArea()
    band = report["band_bottom"] * block.getDbUnitsPerMicron()
    centres = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        centres[name] = (layer, x, y)
        edge = {box.xMin() <= die.xMin(): "west", box.xMax() >= die.xMax(): "east",
                box.yMax() >= die.yMax(): "north", box.yMin() <= die.yMin(): "south"}.get(True)
        wanted = expected_edge(name)
        if wanted is None:
            fail(f"port {name} has no edge in the plan")
        elif edge != wanted:
            fail(f"port {name} is on the {edge} edge, the plan puts it {wanted}")
        elif layer not in EDGE_LAYERS[edge]:
            fail(f"port {name} is on {layer}, the {edge} edge takes {sorted(EDGE_LAYERS[edge])}")
        elif re.match(r"^pass_", name) and y < band:
            fail(f"port {name} lies below the north band")
        elif re.match(r"^(pilot_|est_)", name) and y >= band:
            fail(f"port {name} lies in the north band")
        elif edge == "south" and x >= row_start:
            fail(f"port {name} is not west of the macro row")

    # Bus bits level across the die, clk_core at the centre of the north edge
    for name, (layer, _, y) in centres.items():
        if name.startswith("pass_in_"):
            twin = centres.get(name.replace("pass_in_", "pass_out_"))
            if twin is None or twin[0] != layer or twin[2] != y:
                fail(f"{name} and its pass_out_ twin are not level on one layer")
    clock = centres.get("clk_core")
    if clock is None or abs(clock[1] - (die.xMin() + die.xMax()) / 2) > block.getDbUnitsPerMicron():
        fail("clk_core is not at the centre of the north edge")
    print(f"floorplan_check: {len(centres)} ports checked against the edge table")


CHAIN_COUNT = 17
CORE_CHAINS = 16
CHAIN_BALANCE = 0.10
PASSING = re.compile(r"^(BUF|HB|INV)")


def driver_port(net, block):
    # Follow buffers back to the port that drives the net
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not PASSING.match(driver.getMaster().getName()):
            return None
        net = driver.findITerm("A").getNet()
        if net is None:
            return None
    return None


def clock_port(inst, block):
    # Follow the clock pin back through buffers and clock gates
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif PASSING.match(master):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def scan_out_port(net):
    # Follow buffers forward to the scan output port that the net reaches
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                return bterm.getName()
        loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getMaster().getName().startswith("BUF"):
            return None
        net = loads[0].findITerm("Y").getNet()
    return None


def drives_scan_out(inst):
    return scan_out_port(inst.findITerm("Y").getNet()) is not None


def next_stage(net):
    # The scan inputs and output gates that a chain net reaches, through buffers and inverters
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append((inst, inversions))
            elif master.startswith("AND2") and drives_scan_out(inst):
                found.append((inst, inversions))
            elif PASSING.match(master):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append((output, inversions + (1 if master.startswith("INV") else 0)))
    return found


def check_scan(block):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"^(DFF|ASYNC_DFF|DH|DL)", inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[0]}")
    if not scan:
        fail("no scan flip-flop in the design")
        return
    if any(inst.findITerm("SE").getNet() is None for inst in scan):
        fail("a scan flip-flop has no scan enable")

    # Trace each chain from its scan input to its gated scan output
    stitched = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] drives nothing")
            return
        wanted = "clk_ring" if chain == CORE_CHAINS else "clk_core"
        net = port.getNet()
        length = 0
        last = None
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                fail(f"chain {chain} forks or breaks after {length} flip-flops ({len(stages)} next stages)")
                return
            inst, _ = stages[0]
            if inst.getMaster().getName().startswith("AND2"):
                break
            if inst.getName() in stitched:
                fail(f"chain {chain} reaches {inst.getName()} a second time")
                return
            stitched.add(inst.getName())
            clock = clock_port(inst, block)
            if clock != wanted:
                fail(f"chain {chain} holds {inst.getName()} clocked from {clock}, not {wanted}")
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        gate = inst
        enables = [iterm.getNet() for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if not any(driver_port(enable, block) == "scan_en" for enable in enables):
            fail(f"scan_out[{chain}] is not gated by scan_en")
        if scan_out_port(gate.findITerm("Y").getNet()) != f"scan_out[{chain}]":
            fail(f"chain {chain} ends on {gate.getName()}, which does not drive scan_out[{chain}]")
        if last is not None and last.getName().split("$")[0].endswith("first_stage"):
            fail(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)

    left = len(scan) - len(stitched)
    if left:
        fail(f"{left} scan flip-flops are on no chain")
    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 1.0
    if spread > CHAIN_BALANCE:
        fail(f"chains range from {min(lengths)} to {max(lengths)} flip-flops, over {CHAIN_BALANCE:.0%} apart")
    core = lengths[:CORE_CHAINS]
    print(f"floorplan_check: {len(scan)} scan flip-flops on {CHAIN_COUNT} chains; clk_core chains {min(core)} to "
          f"{max(core)}, clk_ring chain {lengths[CORE_CHAINS]}, spread {spread:.1%}")


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    check_settings(read_settings(sys.argv[2]))
    try:
        report = json.load(open(sys.argv[3]))
    except (OSError, ValueError) as error:
        print(f"floorplan_check: FAIL, no floorplan report: {error}")
        sys.exit(1)

    check_outline(block, report)
    placed = legalized(block)
    if not placed:
        print("floorplan_check: cells are not legalized yet, so halos and fences are judged by rows and members only")
    row_start = check_macros(block, placed)
    check_regions(block, report, placed)
    check_pins(block, report, row_start)
    check_scan(block)

    if failures:
        print(f"floorplan_check: FAIL, {len(failures)} targets missed")
        sys.exit(1)
    print("floorplan_check: PASS")


main()
