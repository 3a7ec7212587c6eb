# Hanoi-ChEst integration figures

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("clk_core", "clk_ring")
TOLERANCE_PS = 1.0
# The block's share of the 3% static drop limit. The top level keeps the rest.
BLOCK_DROP_BUDGET_PCT = 1.5
VALUE = r"-?[0-9]+(?:\.[0-9]+)?"

lines_out = []


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def say(text=""):
    print(text, flush=True)
    lines_out.append(text)


def section(title):
    say()
    say(title)
    say("-" * len(title))


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def grouped(number):
    return f"{number:,}"


# Name a port's interface as the read-back does
def interface(port):
    for prefix, name in (("pilot_", "pilots"), ("pass_in_", "bus in"), ("pass_out_", "bus out"), ("est_", "estimates"),
                         ("slot_", "descriptor"), ("ring_", "ring"), ("scan_", "test"), ("test_mode", "test"),
                         ("rst_", "resets")):
        if port.startswith(prefix):
            return name
    return "other"


# Read a session of integration_figures.tcl
def read_session(path):
    session = {"clock": {}, "strap": [], "chain": {}, "ring": {}, "own_load": {}}
    complete = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            fail(f"{path}:{number}: empty line")
        key = fields[0]
        if key == "corner" and len(fields) == 2:
            session["corner"] = fields[1]
        elif key in ("die", "core") and len(fields) == 5:
            session[key] = [float(field) for field in fields[1:]]
        elif key == "strap" and len(fields) == 7:
            session["strap"].append((fields[1], fields[2], *[float(field) for field in fields[3:]]))
        elif key == "clock" and len(fields) == 7:
            session["clock"][fields[1]] = [float(field) for field in fields[2:6]] + [int(fields[6])]
        elif key == "chain" and len(fields) == 4:
            session["chain"].setdefault(int(fields[1]), {})[fields[2]] = int(fields[3])
        elif re.fullmatch(r"(ocv_)?ring_(setup|hold|latest|earliest)", key) and len(fields) == 3:
            session["ring"].setdefault(key, {})[fields[1]] = float(fields[2])
        elif key == "own_load" and len(fields) == 4:
            session["own_load"].setdefault(fields[1], {})[float(fields[2])] = float(fields[3])
        elif key == "complete" and len(fields) == 1:
            complete = True
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not complete:
        fail(f"{path} ends before its last figure; the session stopped early")
    for key in ("corner", "die", "core"):
        if key not in session:
            fail(f"{path}: no {key} line")
    for key in ("ring_setup", "ring_hold", "ring_latest", "ring_earliest"):
        for prefix in ("", "ocv_"):
            if prefix + key not in session["ring"]:
                fail(f"{path}: no {prefix}{key} figures")
    return session


# Read the block figures of views_check.tcl
def read_block(path):
    block = {"clock": {}, "skip": {}}
    pattern = re.compile(rf"^((?:ocv_)?(?:setup|hold|clock_to_output|clock_to_output_min)) (\S+) (\w+) ({VALUE})( sram)?$")
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if match := re.fullmatch(rf"die ({VALUE}) ({VALUE})", line):
            block["die"] = (float(match[1]), float(match[2]))
        elif match := re.fullmatch(rf"clock (\w+) ({VALUE}) ({VALUE}) ({VALUE}) ({VALUE}) (\d+)", line):
            block["clock"][match[1]] = [float(match[i]) for i in range(2, 6)] + [int(match[6])]
        elif match := re.fullmatch(rf"load ({VALUE})", line):
            block["load"] = float(match[1])
        elif match := pattern.match(line):
            block.setdefault(match[1], {})[(match[2], match[3])] = float(match[4])
            if match[5]:
                block.setdefault("sram", set()).add((match[1], match[2], match[3]))
        elif match := re.fullmatch(r"skip (\S+) (.+)", line):
            block["skip"][match[1]] = match[2]
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    for key in ("die", "load", "setup", "hold", "clock_to_output", "ocv_setup", "ocv_hold", "ocv_clock_to_output",
                "ocv_clock_to_output_min"):
        if key not in block:
            fail(f"{path}: no {key} figures")
    return block


# Read the read-back table of views_check.tcl
def read_readback(path):
    table = {"compare": {}, "clock": {}, "earliest": {}, "pins": {}}
    part = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("corner figure"):
            part = "compare"
        elif line.startswith("corner clock"):
            part = "clock"
        elif line.startswith("corner interface"):
            part = "earliest"
        elif line.startswith("port "):
            part = "pins"
        elif part == "compare" and (match := re.fullmatch(
                rf"(slow|fast) +(\w+) +(bus in|bus out|\w+) +(\d+) +({VALUE}) +({VALUE}) +({VALUE}) +({VALUE}) +({VALUE}) ?(\w*)",
                line)):
            table["compare"][(match[1], match[2], match[3])] = (int(match[4]), *[float(match[i]) for i in range(5, 10)],
                                                                 match[10])
        elif part == "clock" and (match := re.fullmatch(
                rf"(slow|fast) +(\w+) +({VALUE}) +({VALUE}) +({VALUE}) +(\d+)", line)):
            table["clock"][(match[1], match[2])] = (float(match[3]), float(match[4]), float(match[5]), int(match[6]))
        elif part == "earliest" and (match := re.fullmatch(
                rf"(slow|fast) +(bus out|\w+) +({VALUE}) +({VALUE}) +({VALUE})", line)):
            table["earliest"][(match[1], match[2])] = (float(match[3]), float(match[4]), float(match[5]))
    for key in ("compare", "clock", "earliest"):
        if not table[key]:
            fail(f"{path}: no {key} table")
    return table


# Parse a Liberty file into groups and attributes
def parse_liberty(path):
    text = read_text(path)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                # A simple attribute may end at its line, without a semicolon (area, in write_timing_model's models)
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    child = group()
                    child["name"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                elif tokens[position] == ";":
                    position += 1
                    node["attributes"].setdefault(name, arguments)
                else:
                    fail(f"{path}: unexpected '{tokens[position]}' after {name}(...)")
            else:
                fail(f"{path}: unparsed token '{tokens[position]}' after {name}")
        return node

    root = group()
    libraries = [node for node in root["groups"] if node["name"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def numbers(arguments):
    return [float(value) for value in ",".join(arguments).replace(" ", "").split(",") if value]


# Look up a table, linear beyond its ends
def lookup(table, index):
    if len(table) == 1 and len(table[0][1]) == 1 and not table[0][0]:
        return table[0][1][0]
    points, values = table
    if len(points) != len(values) or len(points) < 2:
        fail("a model table is neither scalar nor one-dimensional")
    for i in range(len(points) - 1):
        if index <= points[i + 1] or i == len(points) - 2:
            slope = (values[i + 1] - values[i]) / (points[i + 1] - points[i])
            return values[i] + slope * (index - points[i])


# Read the model's tables of every pin
def read_model(path):
    library = parse_liberty(path)
    cells = [node for node in library["groups"] if node["name"] == "cell"]
    if len(cells) != 1 or cells[0]["arguments"] != ["hanoi_chest"]:
        fail(f"{path}: expected the one cell hanoi_chest")
    model = {"setup": {}, "hold": {}, "clock_to_output": {}, "tree": {}, "capacitance": {}}
    kinds = {"setup_rising": ("setup", ("rise_constraint", "fall_constraint")),
             "hold_rising": ("hold", ("rise_constraint", "fall_constraint")),
             "rising_edge": ("clock_to_output", ("cell_rise", "cell_fall")),
             "max_clock_tree_path": ("tree", ("cell_rise", "cell_fall")),
             "min_clock_tree_path": ("tree", ("cell_rise", "cell_fall"))}
    pins = [node for node in cells[0]["groups"] if node["name"] in ("pin", "bus")]
    for node in list(pins):
        if node["name"] == "bus":
            pins.remove(node)
            pins.extend(child for child in node["groups"] if child["name"] == "pin")
    for pin in pins:
        name = pin["arguments"][0]
        if "capacitance" in pin["attributes"]:
            model["capacitance"][name] = float(pin["attributes"]["capacitance"])
        for timing in (node for node in pin["groups"] if node["name"] == "timing"):
            timing_type = timing["attributes"].get("timing_type")
            if timing_type not in kinds:
                fail(f"{path}: pin {name} has a timing group of type {timing_type}")
            kind, table_names = kinds[timing_type]
            related = timing["attributes"].get("related_pin", name)
            tables = []
            for node in timing["groups"]:
                if node["name"] in table_names:
                    values = numbers(node["attributes"]["values"])
                    index = numbers(node["attributes"]["index_1"]) if "index_1" in node["attributes"] else []
                    tables.append((index, values) if index else [([], values)])
            if len(tables) != 2:
                fail(f"{path}: pin {name} {timing_type} has {len(tables)} of its rise and fall tables")
            key = (name, related) if kind != "tree" else (name, timing_type)
            model[kind][key] = tables
    for kind in ("setup", "hold", "clock_to_output", "tree"):
        if not model[kind]:
            fail(f"{path}: no {kind} arcs")
    return model


# Look up a model output's clock-to-output
# The timer adds the model pin's own capacitance to the load outside, and so does this lookup.
def model_output(model, key, load):
    if key[0] not in model["capacitance"]:
        fail(f"model pin {key[0]} has no capacitance")
    return max(lookup(table, load + model["capacitance"][key[0]]) for table in model["clock_to_output"][key])


# Take the model's figures as the read-back's top level does
def model_figures(model, load):
    figures = {}
    for kind in ("setup", "hold"):
        figures[kind] = {key: max(lookup(table, 0.0) for table in tables) for key, tables in model[kind].items()}
    figures["clock_to_output"] = {key: model_output(model, key, load) for key in model["clock_to_output"]}
    return figures


# Read the abstract
def read_lef(path):
    lef = {"pins": {}, "supplies": {}, "obstructions": {}}
    macro = None
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != "hanoi_chest":
            continue
        elif words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "rects": []}
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 6 or words[5] != ";":
                fail(f"{path}:{number}: unparsed line '{line}'")
            rect = (layer, *[float(word) for word in words[1:5]])
            if in_obstruction:
                lef["obstructions"].setdefault(layer, []).append(rect[1:])
            elif pin:
                pin["rects"].append(rect)
            else:
                fail(f"{path}:{number}: a rectangle outside any pin or obstruction")
        elif words[0] == "END" and len(words) == 2 and pin and words[1] == pin["name"]:
            target = "supplies" if pin.get("use") in ("POWER", "GROUND") else "pins"
            lef[target][pin["name"]] = pin
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if "size" not in lef or not lef["pins"]:
        fail(f"{path}: no macro hanoi_chest with a size and pins")
    return lef


# Place each pin on its edge
def pin_places(lef):
    width, height = lef["size"]
    places = {}
    for name, pin in lef["pins"].items():
        if len(pin["rects"]) != 1:
            fail(f"pin {name} has {len(pin['rects'])} shapes, expected one")
        layer, x0, y0, x1, y1 = pin["rects"][0]
        if x0 == 0:
            edge, position = "west", (y0 + y1) / 2
        elif abs(x1 - width) < 0.0005:
            edge, position = "east", (y0 + y1) / 2
        elif y0 == 0:
            edge, position = "south", (x0 + x1) / 2
        elif abs(y1 - height) < 0.0005:
            edge, position = "north", (x0 + x1) / 2
        else:
            fail(f"pin {name} touches no edge of the outline")
        places[name] = (edge, layer, position)
    return places


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}"


# Find a sign-off item
def signoff_item(report, check, item):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry
    fail(f"sign-off report has no item {item} in check {check}")


def leading_value(text, unit, where):
    match = re.match(rf"({VALUE}(?:e-?\d+)?) ?{unit}", text)
    if not match:
        fail(f"sign-off item {where}: no leading figure in {unit} in '{text}'")
    return float(match[1])


def counted(text, pattern, where):
    match = re.search(pattern, text)
    if not match:
        fail(f"sign-off item {where}: '{pattern}' not found in '{text}'")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--views-check", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    sessions = Path(arguments.sessions)
    results = Path(arguments.results)
    views = Path(arguments.views)
    checked = Path(arguments.views_check)

    # Read every input
    session = {corner: read_session(sessions / f"session_{corner}.txt") for corner in CORNERS}
    block = {corner: read_block(checked / f"block_{corner}.txt") for corner in CORNERS}
    readback = read_readback(checked / "readback.txt")
    models = {corner: read_model(views / f"hanoi_chest_{corner}.lib") for corner in CORNERS}
    lef = read_lef(views / "hanoi_chest.lef")
    report = json.loads(read_text(arguments.signoff))
    print(f"integration_figures: inputs read", flush=True)

    say("Hanoi-ChEst integration figures")
    say(f"results {results}")
    say(f"views {views}")
    say(f"views_check {checked}")
    say(f"signoff {arguments.signoff}")

    # Check that the inputs come from one database
    for corner in CORNERS:
        die = session[corner]["die"]
        if abs(die[2] - block[corner]["die"][0]) > 0.0005 or abs(die[3] - block[corner]["die"][1]) > 0.0005:
            fail(f"die of the {corner} read-back {block[corner]['die']} differs from the database's {die[2:]}")
        for clock in CLOCKS:
            ours = session[corner]["clock"].get(clock)
            theirs = block[corner]["clock"].get(clock)
            if not ours or not theirs:
                fail(f"no {clock} insertion delay at the {corner} corner")
            if ours[4] != theirs[4] or max(abs(a - b) for a, b in zip(ours[:4], theirs[:4])) > 0.05:
                fail(f"{clock} at {corner}: database gives {ours}, read-back block figures {theirs}, so the views "
                     f"check was not made on this database")
        for key, values in session[corner]["ring"].items():
            kind = {"ring_setup": "setup", "ring_hold": "hold", "ring_latest": "clock_to_output",
                    "ring_earliest": "clock_to_output_min"}[key.removeprefix("ocv_")]
            kind = ("ocv_" if key.startswith("ocv_") else "") + kind
            for port, value in values.items():
                theirs = block[corner][kind].get((port, "clk_ring"))
                if theirs is None or abs(theirs - value) > 0.05:
                    fail(f"{corner} {kind} of {port}: database {value:.3f} ps, read-back block figures {theirs}")
    if abs(lef["size"][0] - session["slow"]["die"][2]) > 0.0005 or abs(lef["size"][1] - session["slow"]["die"][3]) > 0.0005:
        fail(f"abstract is {lef['size']} um, the die of 6_final.odb {session['slow']['die'][2:]}")
    figures = report["figures"]
    for name, value in (("die_width_um", session["slow"]["die"][2]), ("die_height_um", session["slow"]["die"][3])):
        if abs(figures[name] - value) > 0.0005:
            fail(f"sign-off {name} is {figures[name]}, the database {value}: another run's report")
    chain_file = read_text(results / "scan_chains.txt")
    if read_text(views / "hanoi_chest_scan_chains.txt") != chain_file:
        fail("the views' scan chain file differs from the results' scan_chains.txt")
    print("integration_figures: inputs agree on one database", flush=True)

    # Report the sign-off run
    section("Introduction: sign-off run")
    say(f"verdict {report['verdict']}")
    for corner in ("SS", "TT", "FF"):
        item = signoff_item(report, "slack", f"setup/func/{corner}")
        slack = leading_value(item["text"], "ns", item["name"])
        if slack >= 0:
            endpoints = 0
        elif match := re.search(r"(\d+) (?:of \d+ )?endpoints", item["text"]):
            endpoints = int(match[1])
        else:
            fail(f"sign-off item {item['name']} fails and gives no count of failing endpoints: '{item['text']}'")
        say(f"setup func {corner}: {slack * 1000:+.1f} ps, {item['status']}, {endpoints} failing endpoints "
            f"({item['text']})")
    holds = []
    for entry in report["checks"]["slack"]["items"]:
        if re.fullmatch(r"(output_)?hold/\w+/\w+", entry["name"]):
            holds.append((leading_value(entry["text"], "ns", entry["name"]), entry["name"], entry["status"],
                          entry["text"]))
    if not holds:
        fail("sign-off report has no hold items")
    for corner in ("SS", "TT", "FF"):
        worst = min(hold for hold in holds if hold[1].endswith(f"/{corner}"))
        say(f"hold {corner}, worst of both modes: {worst[0] * 1000:+.1f} ps, {worst[2]} ({worst[1]}: {worst[3]})")
    for corner in ("SS", "TT", "FF"):
        for clock in CLOCKS:
            name = f"port_skew/func/{corner}/{clock}"
            item = signoff_item(report, "clocks", name)
            match = counted(item["text"], r"(\d+) of (\d+) port registers over", name)
            say(f"port registers outside the clock window, func {corner} {clock}: {match[1]} of {match[2]}, "
                f"{item['status']}")
    item = signoff_item(report, "clocks", "slew/func/TT")
    match = counted(item["text"], r"(\d+) of (\d+) pins over", "slew/func/TT")
    say(f"clock pins over the clock slew limit, func TT: {match[1]} of {match[2]}, {item['status']} ({item['text']})")
    for corner in ("SS", "TT", "FF"):
        name = f"slew/func/{corner}"
        item = signoff_item(report, "electrical", name)
        match = counted(item["text"], r"^(\d+) pins over", name)
        say(f"pins over the slew limit, func {corner}: {match[1]}, {item['status']}")

    # Report the outline and pins
    section("Outline and pins")
    die = session["slow"]["die"]
    core = session["slow"]["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    say(f"outline: {width:.2f} by {height:.2f} um ({grouped(round(width * height))} um2), origin "
        f"{die[0]:.2f} {die[1]:.2f}")
    say(f"core: {core[2] - core[0]:.2f} by {core[3] - core[1]:.2f} um")
    places = pin_places(lef)
    rows = (("West", ("pilot_valid", "pilot_ready", "pilot_last", "pilot_data")),
            ("West", ("pass_in_valid", "pass_in_data")),
            ("East", ("est_valid", "est_ready", "est_last", "est_data")),
            ("East", ("pass_out_valid", "pass_out_data")),
            ("North", ("slot_valid", "slot_ready", "slot_data")),
            ("North", ("rst_core_n", "clk_core", "clk_ring", "rst_ring_n")),
            ("North", ("ring_in_frame", "ring_in_data", "ring_out_frame", "ring_out_data")),
            ("South", ("scan_en", "test_mode", "scan_in", "scan_out")))
    listed = set()
    for edge, buses in rows:
        members = [(name, place) for name, place in places.items() if bus_of(name) in buses]
        found = {bus_of(name) for name, place in members}
        if found != set(buses):
            fail(f"{edge} row: no pins of {sorted(set(buses) - found)} in the abstract")
        edges = {place[0] for name, place in members}
        if edges != {edge.lower()}:
            fail(f"{edge} row: pins on the {sorted(edges)} edges")
        layers = []
        for bus in buses:
            bus_layers = sorted({place[1] for name, place in members if bus_of(name) == bus})
            layers.append(f"{bus} {','.join(bus_layers)}")
        listed.update(name for name, place in members)
        say(f"table row {edge} {', '.join(buses)}: span {span([place[2] for name, place in members])} um; "
            f"layers {'; '.join(layers)}")
    if listed != set(places):
        fail(f"pins in no row of the table: {sorted(set(places) - listed)[:5]}")
    level = 0
    for bit in range(512):
        inside = places.get(f"pass_in_data[{bit}]")
        outside = places.get(f"pass_out_data[{bit}]")
        if inside and outside and abs(inside[2] - outside[2]) < 0.0005:
            level += 1
    say(f"pass_out_data[i] at the height of pass_in_data[i]: {level} of 512 bits")
    width, height = lef["size"]
    covered = sorted(layer for layer, boxes in lef["obstructions"].items()
                     if any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes))
    say(f"abstract obstructs over the whole outline: {' '.join(covered)}")

    # Report the insertion delays and the ring link
    section("Clocks")
    for clock in CLOCKS:
        say(f"{clock} period: {session['slow']['clock'][clock][0]:.1f} ps")
    for clock in CLOCKS:
        for corner, name in CORNERS.items():
            period, low, mean, high, count = session[corner]["clock"][clock]
            say(f"table row {clock} {name}: earliest register {low:.1f} ps, mean {mean:.1f} ps, latest register "
                f"{high:.1f} ps, registers {grouped(count)}")
    for corner, name in CORNERS.items():
        for clock in CLOCKS:
            item = figures.get(f"clock_arrival_{clock}_func_{name}_ns")
            if item is None:
                fail(f"sign-off report has no clock_arrival_{clock}_func_{name}_ns")
            say(f"{clock} {name}: sign-off's mean clock arrival, the SDC's budget reference (midway early and late, "
                f"with the input driver): {item * 1000:.1f} ps")
    fast_ring = session["fast"]["ring"]
    slow_ring = session["slow"]["ring"]
    earliest = min(fast_ring["ocv_ring_earliest"].items(), key=lambda item: item[1])
    hold = max(fast_ring["ocv_ring_hold"].items(), key=lambda item: item[1])
    say(f"ring link FF, with derates: earliest clock-to-output {earliest[1]:.1f} ps ({earliest[0]}), largest hold "
        f"{hold[1]:.1f} ps ({hold[0]}), so the second clk_ring pin may lag by {earliest[1] - hold[1]:.1f} ps")
    latest = max(slow_ring["ocv_ring_latest"].items(), key=lambda item: item[1])
    setup = max(slow_ring["ocv_ring_setup"].items(), key=lambda item: item[1])
    period = session["slow"]["clock"]["clk_ring"][0]
    say(f"ring link SS, with derates: latest clock-to-output {latest[1]:.1f} ps ({latest[0]}), largest setup "
        f"{setup[1]:.1f} ps ({setup[0]}), leaving {(period - latest[1] - setup[1]) / 1000:.2f} ns of the "
        f"{period / 1000:.1f} ns period")

    # Report the budgets of the views' constraints
    section("Port timing")
    for mode in ("func", "shift"):
        delays = {}
        text = read_text(views / f"hanoi_chest_{mode}.sdc").replace("\\\n", " ")
        periods = re.findall(rf"^create_clock -name (\w+) -period ({VALUE}) ", text, re.M)
        if sorted(name for name, period in periods) != list(CLOCKS):
            fail(f"hanoi_chest_{mode}.sdc defines the clocks {periods}")
        say(f"{mode} periods: {', '.join(f'{name} {float(period):.1f} ps' for name, period in periods)}")
        resets = re.findall(rf"^set_max_delay -ignore_clock_latency +-from \[list \[get_ports \{{rst_core_n\}}\] +"
                            rf"\[get_ports \{{rst_ring_n\}}\]\] ({VALUE})$", text, re.M)
        if len(resets) != 1:
            fail(f"hanoi_chest_{mode}.sdc has {len(resets)} maximum delays on the reset pins, expected one")
        say(f"{mode} resets rst_core_n, rst_ring_n: at most {float(resets[0]):.1f} ps, clock latency ignored")
        for match in re.finditer(rf"^set_(input|output)_delay ({VALUE}) -clock \[get_clocks \{{(\w+)\}}\] -max .*"
                                 rf"\[get_ports \{{([^}}]+)\}}\]$", text, re.M):
            port = match[4]
            if port.startswith("rst_"):
                continue
            delays.setdefault((interface(port), match[1], match[3]), set()).add(float(match[2]))
        if not delays:
            fail(f"hanoi_chest_{mode}.sdc has no maximum port delays")
        for (group, direction, clock), values in sorted(delays.items()):
            say(f"{mode} {group} {direction} delay on {clock}: {', '.join(f'{value:.0f}' for value in sorted(values))} ps")
        match = re.search(rf"set_load -pin_load ({VALUE}) ", text)
        if not match:
            fail(f"hanoi_chest_{mode}.sdc sets no output load")
        say(f"{mode} output load {float(match[1]):.1f} fF")

    # Recompute the read-back from the block figures and the models
    section("Hand-off views: read-back")
    rtl = {}
    for number, line in enumerate(read_text(checked / "rtl_ports.txt").splitlines(), 1):
        if match := re.fullmatch(r"(input|output) \[(\d+):0\] (\w+)", line):
            rtl[match[3]] = (match[1], int(match[2]) + 1)
        elif not re.fullmatch(r"module hanoi_chest", line):
            fail(f"rtl_ports.txt:{number}: unparsed line '{line}'")
    bits = {}
    for name, (direction, count) in rtl.items():
        for bit in range(count):
            bits[name if count == 1 else f"{name}[{bit}]"] = direction
    missing = [name for name, direction in bits.items()
               if name not in lef["pins"] or lef["pins"][name].get("direction") != direction]
    if missing or len(lef["pins"]) != len(bits):
        fail(f"abstract and RTL ports differ: {missing[:5]}, {len(lef['pins'])} pins for {len(bits)} bits")
    say(f"outline {lef['size'][0]:.2f} by {lef['size'][1]:.2f} um, the die of 6_final.odb")
    say(f"RTL port bits {grouped(len(bits))}, signal pins of the abstract {grouped(len(lef['pins']))}")
    for net in ("VDD", "VSS"):
        if net not in lef["supplies"]:
            fail(f"abstract has no supply pin {net}")
        counts = {}
        for layer, *box in lef["supplies"][net]["rects"]:
            counts[layer] = counts.get(layer, 0) + 1
        database = {}
        for strap_net, layer, *box in session["slow"]["strap"]:
            if strap_net == net:
                database[layer] = database.get(layer, 0) + 1
        if counts != database:
            fail(f"{net} straps: abstract {counts}, database {database}")
        say(f"{net} straps: {counts.get('M9', 0)} on M9, {counts.get('M8', 0)} on M8")
    over = {}
    sram = 0
    summary = {}
    for corner, name in CORNERS.items():
        load = block[corner]["load"]
        model = model_figures(models[corner], load)
        skipped = block[corner]["skip"]
        for kind in ("setup", "hold", "clock_to_output"):
            own = block[corner][kind]
            theirs = {key: value for key, value in model[kind].items() if key[0] not in skipped}
            if set(own) != set(theirs):
                fail(f"{corner} {kind}: model and block figures cover other ports, "
                     f"{sorted(set(own) ^ set(theirs))[:5]}")
            over[(corner, kind)] = sum(1 for key in own if abs(theirs[key] - own[key]) > TOLERANCE_PS)
            sram += sum(1 for key in own if (kind, *key) in block[corner].get("sram", set()))
            for key in own:
                group = interface(key[0])
                ocv = block[corner]["ocv_" + kind].get(key)
                if ocv is None:
                    fail(f"{corner} {kind} of {key[0]} has no figure with derates")
                entry = summary.setdefault((corner, kind, group), [0, -1e9, -1e9, 0.0, -1e9, -1e9])
                entry[0] += 1
                entry[1] = max(entry[1], theirs[key])
                entry[2] = max(entry[2], own[key])
                entry[3] = max(entry[3], abs(theirs[key] - own[key]))
                entry[4] = max(entry[4], ocv)
                entry[5] = max(entry[5], ocv - theirs[key])
        earliest = {}
        for key, value in block[corner]["ocv_clock_to_output_min"].items():
            group = interface(key[0])
            model_value = model["clock_to_output"][key]
            entry = earliest.setdefault(group, [1e9, 1e9, -1e9])
            entry[0] = min(entry[0], value)
            entry[1] = min(entry[1], model_value)
            entry[2] = max(entry[2], model_value - value)
        for group, entry in earliest.items():
            summary[(corner, "earliest", group)] = entry

    # Hold the recomputed tables to the read-back's own
    for key, entry in summary.items():
        if key[1] == "earliest":
            theirs = readback["earliest"].get((key[0], key[2]))
            ours = entry
        else:
            theirs = readback["compare"].get(key)
            ours = entry
            if theirs is not None:
                if theirs[0] != entry[0]:
                    fail(f"read-back {key}: {theirs[0]} ports, recomputed {entry[0]}")
                theirs, ours = theirs[1:6], entry[1:6]
        if theirs is None:
            fail(f"read-back table has no row {key}")
        if max(abs(a - b) for a, b in zip(ours, theirs)) > 0.051:
            fail(f"read-back row {key} reads {theirs}, recomputed from the models and block figures {ours}")
    for corner, name in CORNERS.items():
        for clock in CLOCKS:
            theirs = readback["clock"].get((corner, clock))
            ours = session[corner]["clock"][clock]
            if theirs is None or max(abs(a - b) for a, b in zip(ours[1:4], theirs[:3])) > 0.051:
                fail(f"read-back insertion row {corner} {clock} reads {theirs}, the database {ours}")
    print("integration_figures: read-back tables recomputed and matched", flush=True)

    failing = over[("slow", "clock_to_output")] + over[("fast", "clock_to_output")]
    outputs = sum(summary[key][0] for key in summary if key[:2] == ("slow", "clock_to_output"))
    say(f"port figures through an SRAM: {sram}")
    say(f"clock-to-output figures more than {TOLERANCE_PS:.0f} ps from the block's: {grouped(failing)} of "
        f"{grouped(2 * outputs)} ({outputs} outputs at two corners); setup and hold figures: "
        f"{sum(over[(corner, kind)] for corner in CORNERS for kind in ('setup', 'hold'))}")
    for corner, name in CORNERS.items():
        for kind, label in (("setup", "Setup"), ("hold", "Hold"), ("clock_to_output", "Clock-to-output")):
            rows = [entry for key, entry in summary.items() if key[:2] == (corner, kind)]
            say(f"table row {name} {label}: ports compared {sum(row[0] for row in rows)}, largest difference "
                f"{max(row[3] for row in rows):.2f} ps")
    order = ("bus in", "descriptor", "estimates", "pilots", "ring", "test", "bus out")
    for corner, name in CORNERS.items():
        for group in order:
            cells = []
            for kind, label in (("setup", "setup"), ("hold", "hold"), ("clock_to_output", "clock-to-output")):
                entry = summary.get((corner, kind, group))
                if entry:
                    cells.append(f"{label} {entry[1]:.1f} (+{entry[5]:.1f})")
            if not cells:
                fail(f"no figures of {group} at {name}")
            say(f"table row Interface {name}, {group}: {', '.join(cells)} ps")
    for group in ("bus out", "descriptor", "estimates", "pilots", "ring"):
        cells = []
        for corner, name in CORNERS.items():
            entry = summary.get((corner, "earliest", group))
            if not entry:
                fail(f"no earliest clock-to-output of {group} at {name}")
            cells.append(f"earliest {name} {entry[0]:.1f}, model {name} {entry[1]:.1f}, gap {name} {entry[2]:.1f}")
        say(f"table row earliest {group}: {', '.join(cells)} ps")

    # Report the model against the block's own timing
    section("Flat timing")
    for corner, name in CORNERS.items():
        setup_hold = max(summary[key][3] for key in summary if key[0] == corner and key[1] in ("setup", "hold"))
        output = max(summary[key][3] for key in summary if key[0] == corner and key[1] == "clock_to_output")
        say(f"{name}: setup and hold of the model against the block without derates, largest difference "
            f"{setup_hold:.2f} ps; clock-to-output, model later by up to {output:.1f} ps")
    for corner, name in CORNERS.items():
        for port, loads in session[corner]["own_load"].items():
            related = "clk_ring" if port.startswith("ring_") else "clk_core"
            tables = models[corner]["clock_to_output"].get((port, related))
            if tables is None:
                fail(f"the {corner} model has no clock-to-output of {port}")
            cells = [f"{load:g} fF block {value:.1f} model {model_output(models[corner], (port, related), load):.1f}"
                     for load, value in sorted(loads.items())]
            load = block[corner]["load"]
            if 0.0 not in loads or load not in loads:
                fail(f"{corner} session did not time {port} at 0 and {load:g} fF")
            growth = (model_output(models[corner], (port, related), load) -
                      model_output(models[corner], (port, related), 0.0)) / load
            say(f"{name} {port}, clock-to-output without derates: {'; '.join(cells)} ps; the model grows "
                f"{growth:.1f} ps/fF up to {load:g} fF")
    worst = min(holds)
    say(f"worst hold of the sign-off run: {worst[0] * 1000:+.1f} ps ({worst[1]}: {worst[3]})")
    worst = min(hold for hold in holds if hold[1].startswith("output_"))
    say(f"worst output hold of the sign-off run: {worst[0] * 1000:+.1f} ps ({worst[1]}: {worst[3]})")

    # Report the scan chains
    section("Test")
    lengths = {}
    for number, line in enumerate(chain_file.splitlines()[1:], 2):
        match = re.fullmatch(r"(\d+) (\d+) (\S+) ([01])", line)
        if not match:
            fail(f"scan_chains.txt:{number}: unparsed line '{line}'")
        lengths[int(match[1])] = lengths.get(int(match[1]), 0) + 1
    if sorted(lengths) != list(range(len(lengths))):
        fail(f"scan chains are not numbered from 0 without gaps: {sorted(lengths)}")
    if session["slow"]["chain"] != session["fast"]["chain"]:
        fail("the two sessions found other clocks on the scan chains")
    say(f"chains: {len(lengths)}")
    for chain, length in sorted(lengths.items()):
        clocks = session["slow"]["chain"].get(chain)
        if not clocks or sum(clocks.values()) != length or len(clocks) != 1:
            fail(f"chain {chain}: {length} flip-flops, clocks in the database {clocks}")
        say(f"chain {chain}: {grouped(length)} flip-flops on {next(iter(clocks))}")

    # Report the supply straps, drop and power
    section("Power")
    for net in ("VDD", "VSS"):
        boxes = [box for layer, *box in lef["supplies"][net]["rects"] if layer == "M9"]
        by_width = {}
        for box in boxes:
            by_width.setdefault(round(box[2] - box[0], 3), []).append((box[0] + box[2]) / 2)
        for strap_width, centres in sorted(by_width.items(), reverse=True):
            centres.sort()
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            if len(steps) == 1:
                place = f"x = {centres[0]:.2f} + {steps[0]:.1f}k um"
            else:
                place = "x = " + ", ".join(f"{centre:.2f}" for centre in centres) + " um"
            say(f"table row M9 {strap_width:g} um, {net}: {len(centres)} straps, centres at {place}")
        say(f"M9 {net}: y from {min(box[1] for box in boxes):.2f} to {max(box[3] for box in boxes):.2f} um")
        rows = [box for layer, *box in lef["supplies"][net]["rects"] if layer == "M8"]
        rows = [box for box in rows if box[2] > box[0]]
        levels = sorted({round((box[1] + box[3]) / 2, 3) for box in rows})
        steps = sorted({round(b - a, 3) for a, b in zip(levels, levels[1:])})
        widths = sorted({round(box[3] - box[1], 3) for box in rows})
        full = sum(1 for box in rows if abs((box[2] - box[0]) - (core[2] - core[0])) < 0.0005)
        say(f"table row M8 {net}: {len(rows)} segments ({full} over the core width), width "
            f"{', '.join(f'{value:g}' for value in widths)} um, {len(levels)} levels from y = {levels[0]:.2f} um, "
            f"pitch {', '.join(f'{step:.1f}' for step in steps)} um")
    boxes = [box for net in ("VDD", "VSS") for layer, *box in lef["supplies"][net]["rects"] if layer == "M9"]
    say(f"M9 both nets: y from {min(box[1] for box in boxes):.2f} to {max(box[3] for box in boxes):.2f} um")
    levels = {}
    for net in ("VDD", "VSS"):
        levels[net] = sorted({round((box[1] + box[3]) / 2, 3) for layer, *box in lef["supplies"][net]["rects"]
                              if layer == "M8" and box[2] > box[0]})
    say(f"M8 nets apart: {abs(levels['VSS'][0] - levels['VDD'][0]):.1f} um")
    for net in ("VDD", "VSS"):
        item = signoff_item(report, "ir", f"drop/{net}")
        percent = leading_value(item["text"], "%", item["name"])
        limit = float(counted(item["text"], rf"\(at most ({VALUE})\)", item["name"])[1])
        millivolts = float(counted(item["text"], rf"({VALUE}) mV", item["name"])[1])
        say(f"table row {net}: block's drop {percent:.2f}% ({millivolts:.1f} mV), left to the top by the run "
            f"{limit - percent:.2f}% of the {limit:g}% limit, within the block's {BLOCK_DROP_BUDGET_PCT:g}% budget: "
            f"{'yes' if percent <= BLOCK_DROP_BUDGET_PCT else 'no'}")
    notes = report["checks"]["ir"].get("notes", [])
    if not notes:
        fail("sign-off report's ir check has no note on its supplies")
    say(f"static drop taken with: {notes[0]}")
    item = signoff_item(report, "power", "total")
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw"):
        if name not in figures:
            fail(f"sign-off report has no figure {name}")
    say(f"power: {figures['power_mw']:.1f} mW ({item['text']}), SRAMs {figures['macro_power_mw']:.1f} mW, clock "
        f"{figures['clock_power_mw']:.1f} mW, leakage {figures['leakage_power_mw']:.1f} mW, two blocks "
        f"{2 * figures['power_mw']:.0f} mW")

    Path(arguments.output).write_text("\n".join(lines_out) + "\n")
    print(f"integration_figures: figures written to {arguments.output}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (Failure, KeyError, ValueError) as problem:
        print(f"integration_figures: FAIL {problem}", flush=True)
        sys.exit(1)
