#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views against the routed database
# ============================================================================

import argparse
import csv
import glob
import math
import os
import re
import shutil
import sys
import tempfile
import tomllib

CORNERS = ("SS", "TT", "FF")
MODES = {"func": {"clk", "axi_clk"}, "shift": {"scan_clk"}}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# The first kit Liberty that a model session reads sets its conditions
CORNER_CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def listed(names, limit=4):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# ----------------------------------------------------------------------------
# DEF: outline, pins and components
# ----------------------------------------------------------------------------

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_rect(rect, origin, orientation):
    turn = ORIENTATIONS[orientation]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_def_pin(tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "shapes": []}
    port_shapes = []
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token == "DIRECTION":
            pin["direction"] = tokens[position + 1]
        elif token == "USE":
            pin["use"] = tokens[position + 1]
        elif token == "PORT":
            port_shapes = []
        elif token == "LAYER":
            layer = tokens[position + 1]
            opening = tokens.index("(", position)
            numbers = [int(tokens[opening + offset]) for offset in (1, 2, 5, 6)]
            port_shapes.append((layer, tuple(numbers)))
            position = opening + 7
        elif token in ("PLACED", "FIXED", "COVER"):
            origin = (int(tokens[position + 2]), int(tokens[position + 3]))
            orientation = tokens[position + 5]
            for layer, rect in port_shapes:
                pin["shapes"].append((layer, placed_rect(rect, origin, orientation)))
            port_shapes = []
            position += 5
        elif token == "POLYGON":
            raise Unreadable(f"DEF pin {pin['name']} has a polygon, which this check does not read")
        position += 1
    return pin


def read_def(path):
    design = {"pins": {}, "masters": {}, "units": None, "die": None}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    design["masters"][words[1]] = words[2]
                continue
            statement.extend(words)
            if statement[-1] == ";":
                pin = parse_def_pin(statement)
                design["pins"][pin["name"]] = pin
                statement = []
    if design["units"] is None or design["die"] is None or not design["pins"]:
        raise Unreadable(f"{path} lacks its units, die area or pins")
    return design


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path, units):
    def dbu(text):
        return round(float(text) * units)

    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstructions = False
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "CLASS" and pin is None and not in_obstructions:
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE":
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(dbu(word) for word in words[1:5])
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
    return macro


def check_lef(views, design, results):
    path = os.path.join(views, "mrp.lef")
    try:
        macro = read_lef(path, design["units"])
    except Unreadable as error:
        results.append(("lef", False, str(error)))
        return
    die = design["die"]
    size = (die[2] - die[0], die[3] - die[1])
    results.append(("lef/outline", macro["name"] == "mrp" and macro["class"] == "BLOCK" and macro["size"] == size,
                    f"MACRO {macro['name']} CLASS {macro['class']} SIZE {macro['size']} dbu, die {size} dbu"))

    missing = set(design["pins"]) - set(macro["pins"])
    extra = set(macro["pins"]) - set(design["pins"])
    results.append(("lef/pins", not missing and not extra,
                    f"{len(macro['pins'])} pins, DEF {len(design['pins'])}"
                    + (f"; missing {listed(missing)}" if missing else "")
                    + (f"; not in the DEF {listed(extra)}" if extra else "")))

    # Both are in the die's frame, since the LEF origin is the die's corner
    moved = []
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        expected = design["pins"][name]
        found = macro["pins"][name]
        if (sorted(found["shapes"]) != sorted(expected["shapes"]) or found["direction"] != expected["direction"]
                or found["use"] != expected["use"]):
            moved.append(name)
    layers = sorted({layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]})
    results.append(("lef/shapes", not moved,
                    f"layer, rectangle, direction and use of every pin equal the DEF (pin layers {', '.join(layers)})"
                    if not moved else f"{len(moved)} pins differ from the DEF: {listed(moved)}"))

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    off_grid = [name for name, pin in supplies.items()
                if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"])]
    results.append(("lef/supply", len(supplies) == 2 and not off_grid,
                    ", ".join(f"{name} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items()))
                    + f" on {SUPPLY_LAYER}" + (f"; off the grid's top layer: {listed(off_grid)}" if off_grid else "")))

    uncovered = [layer for layer in OBSTRUCTED_LAYERS if die not in macro["obstructions"].get(layer, [])]
    supply_shapes = [rect for pin in supplies.values() for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
    over_supply = [rect for rect in macro["obstructions"].get(SUPPLY_LAYER, [])
                   if any(rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]
                          for other in supply_shapes)]
    results.append(("lef/obstructions", not uncovered and not over_supply,
                    f"whole outline on {', '.join(sorted(macro['obstructions']))}"
                    + (f"; not covered: {', '.join(uncovered)}" if uncovered else "")
                    + (f"; {len(over_supply)} {SUPPLY_LAYER} obstructions over the supply pins" if over_supply else "")))


# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text.replace("\\\n", " ")) if not token.startswith("/*")]
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def statements():
        nonlocal position
        group = {"attributes": {}, "groups": []}
        while True:
            skip_newlines()
            if position >= len(tokens) or tokens[position] == "}":
                position += 1
                return group
            name = tokens[position]
            position += 1
            skip_newlines()
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] != "}":
                    position += 1
                group["attributes"][name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                skip_newlines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = statements()
                    child["type"] = name
                    child["arguments"] = arguments
                    group["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group["attributes"].setdefault(name, arguments)
            else:
                raise Unreadable(f"Liberty syntax near token {position} ({name!r})")

    top = statements()
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if not libraries:
        raise Unreadable("no library group")
    return libraries[0]


def table_middle(group):
    values = group["attributes"].get("values")
    numbers = [float(number) for text in values or [] for number in text.split(",") if number.strip()]
    if not numbers or not all(math.isfinite(number) for number in numbers):
        return None
    return numbers[len(numbers) // 2]


def read_model(path):
    library = parse_liberty(read_text(path))
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["arguments"] == ["mrp"]]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds no single cell mrp")
    pins = {}

    def add_pin(group, direction):
        arcs = []
        for timing in (child for child in group["groups"] if child["type"] == "timing"):
            tables = {child["type"]: table_middle(child) for child in timing["groups"]}
            arcs.append({"related": timing["attributes"].get("related_pin", ""),
                         "type": timing["attributes"].get("timing_type", "combinational"), "tables": tables})
        pins[group["arguments"][0]] = {"direction": group["attributes"].get("direction", direction),
                                       "clock": group["attributes"].get("clock") == "true", "arcs": arcs}

    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            add_pin(group, "")
        elif group["type"] == "bus":
            for member in (child for child in group["groups"] if child["type"] == "pin"):
                add_pin(member, group["attributes"].get("direction", ""))
    return {"name": library["arguments"][0], "voltage": float(library["attributes"].get("nom_voltage", "nan")),
            "temperature": float(library["attributes"].get("nom_temperature", "nan")), "pins": pins}


# ----------------------------------------------------------------------------
# SDC as written out
# ----------------------------------------------------------------------------

def ports_in(text):
    return [name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text) for name in group.split()]


def read_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    sdc = {"clocks": {}, "delays": {}, "false_from": {}, "false_to": {}, "max_delay_from": set(),
           "cases": {}, "sources": 0}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "source":
            sdc["sources"] += 1
        elif command in ("create_clock", "create_generated_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            source = re.search(r"-source \[get_ports \{([^}]*)\}\]", line)
            sdc["clocks"][name] = source.group(1) if source else (ports_in(line) or [None])[0]
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            sides = [side for side in ("min", "max") if f" -{side}" in line] or ["min", "max"]
            for port in ports_in(line):
                for side in sides:
                    sdc["delays"].setdefault((command[4:-6], port), {})[side] = clock.group(1) if clock else None
        elif command == "set_false_path":
            sides = [side for side in ("setup", "hold") if f" -{side}" in line] or ["setup", "hold"]
            start, _, end = line.partition(" -to ")
            for port in ports_in(start):
                sdc["false_from"].setdefault(port, set()).update(sides)
            for port in ports_in(end):
                sdc["false_to"].setdefault(port, set()).update(sides)
        elif command == "set_max_delay":
            sdc["max_delay_from"].update(ports_in(line.partition(" -to ")[0]))
        elif command == "set_case_analysis":
            for port in ports_in(line):
                sdc["cases"][port] = line.split()[1]
    return sdc


def check_sdc(views, design, results):
    sdcs = {}
    for mode, clocks in MODES.items():
        path = os.path.join(views, f"mrp_{mode}.sdc")
        try:
            sdc = read_sdc(path)
        except Unreadable as error:
            results.append((f"sdc/{mode}", False, str(error)))
            continue
        sdcs[mode] = sdc
        pins = signal_pins(design)
        sources = set(sdc["clocks"].values())
        inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT"
                  and name not in sources and name not in sdc["cases"]]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
        unbudgeted = [name for name in inputs if ("input", name) not in sdc["delays"] and name not in sdc["max_delay_from"]]
        unbudgeted += [name for name in outputs if ("output", name) not in sdc["delays"]]
        problems = []
        if set(sdc["clocks"]) != clocks:
            problems.append(f"clocks {sorted(sdc['clocks'])}, expected {sorted(clocks)}")
        if "scan_en" not in sdc["cases"]:
            problems.append("no case analysis on scan_en")
        if sdc["sources"]:
            problems.append("it sources another file")
        if unbudgeted:
            problems.append(f"{len(unbudgeted)} ports without a budget: {listed(unbudgeted)}")
        results.append((f"sdc/{mode}", not problems,
                        "; ".join(problems) if problems else
                        f"clocks {', '.join(sorted(sdc['clocks']))}, scan_en at {sdc['cases']['scan_en']}, "
                        f"{len(inputs)} inputs and {len(outputs)} outputs budgeted"))
    return sdcs


# ----------------------------------------------------------------------------
# Liberty against the ports and the functional budgets
# ----------------------------------------------------------------------------

def exemptions(config_path):
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"cannot read {config_path} ({error})")
    found = {"unread_input": set(), "constant_output": set()}
    for entry in config.get("allow", []):
        if entry.get("what") in found:
            found[entry["what"]].update(entry.get("names", []))
    return found


def expected_arcs(sdc, exempt):
    """(port, timing type, clock port) of every arc that the functional budgets call for."""
    expected = []
    for (kind, port), sides in sdc["delays"].items():
        if port in sdc["cases"]:
            continue
        if kind == "input" and port not in exempt["unread_input"]:
            for side, arc in (("max", "setup_rising"), ("min", "hold_rising")):
                phase = "setup" if side == "max" else "hold"
                if side in sides and phase not in sdc["false_from"].get(port, set()):
                    expected.append((port, arc, sdc["clocks"].get(sides[side])))
        elif kind == "output" and port not in exempt["constant_output"]:
            if "max" in sides and "setup" not in sdc["false_to"].get(port, set()):
                expected.append((port, "rising_edge", sdc["clocks"].get(sides["max"])))
    return expected


def check_liberty(views, design, sdc, exempt, results):
    models = {}
    pins = signal_pins(design)
    for corner in CORNERS:
        path = os.path.join(views, f"mrp_{corner}.lib")
        try:
            model = read_model(path)
        except Unreadable as error:
            results.append((f"liberty/{corner}", False, str(error)))
            continue
        models[corner] = model
        voltage, temperature = CORNER_CONDITIONS[corner]
        results.append((f"liberty/{corner}/conditions",
                        model["name"] == f"mrp_{corner}" and abs(model["voltage"] - voltage) < 1e-6
                        and abs(model["temperature"] - temperature) < 1e-6,
                        f"library {model['name']}, {model['voltage']} V, {model['temperature']} C"))

        wrong = [name for name, pin in pins.items()
                 if name not in model["pins"] or model["pins"][name]["direction"] != pin["direction"].lower()]
        extra = set(model["pins"]) - set(pins)
        results.append((f"liberty/{corner}/ports", not wrong and not extra,
                        f"{len(model['pins'])} ports, DEF {len(pins)}"
                        + (f"; missing or of another direction: {listed(wrong)}" if wrong else "")
                        + (f"; not in the DEF: {listed(extra)}" if extra else "")))

        if sdc is None:
            results.append((f"liberty/{corner}/arcs", False, "no functional SDC view to take the budgets from"))
            continue
        clock_ports = {source for source in sdc["clocks"].values()}
        unclocked = [port for port in clock_ports if not model["pins"].get(port, {}).get("clock")]
        missing = []
        for port, arc_type, clock_port in expected_arcs(sdc, exempt):
            arcs = model["pins"].get(port, {}).get("arcs", [])
            if not any(arc["type"] == arc_type and arc["related"] == clock_port
                       and all(value is not None for value in arc["tables"].values()) for arc in arcs):
                missing.append(f"{port} {arc_type}")
        counts = {}
        for pin in model["pins"].values():
            for arc in pin["arcs"]:
                counts[arc["type"]] = counts.get(arc["type"], 0) + 1
        results.append((f"liberty/{corner}/arcs", not missing and not unclocked,
                        f"setup {counts.get('setup_rising', 0)}, hold {counts.get('hold_rising', 0)}, "
                        f"clock to output {counts.get('rising_edge', 0)}"
                        + (f"; {len(missing)} budgets without an arc: {listed(missing)}" if missing else "")
                        + (f"; clock ports not marked as clocks: {listed(unclocked)}" if unclocked else "")))

    # A model written with another corner loaded gets that corner's delays
    if len(models) == len(CORNERS):
        reversed_arcs = []
        compared = 0
        for name, pin in models["SS"]["pins"].items():
            for arc in pin["arcs"]:
                if arc["type"] not in ("rising_edge", "max_clock_tree_path"):
                    continue
                for table, slow in arc["tables"].items():
                    if not table.startswith("cell_"):
                        continue
                    values = [slow]
                    for corner in ("TT", "FF"):
                        twins = [other["tables"].get(table) for other in models[corner]["pins"].get(name, {}).get("arcs", [])
                                 if other["type"] == arc["type"] and other["related"] == arc["related"]]
                        values.append(twins[0] if twins else None)
                    compared += 1
                    if None in values or not values[0] > values[1] > values[2]:
                        reversed_arcs.append(f"{name} {table}")
        results.append(("liberty/corner_order", compared > 0 and not reversed_arcs,
                        f"{compared} clock-to-output and clock-tree delays slower at SS than TT than FF"
                        if not reversed_arcs else f"{len(reversed_arcs)} of {compared} delays out of corner order: "
                        + listed(reversed_arcs)))


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

def check_pin_order(path, design, results):
    try:
        lines = read_text(path).splitlines()
    except Unreadable as error:
        results.append(("pin_order", False, str(error)))
        return
    header_ok = bool(lines) and lines[0].startswith("#") and "scripts/pin_order.tcl" in lines[0]
    rows = list(csv.DictReader(lines[1:]))
    pins = signal_pins(design)
    units = design["units"]
    die = design["die"]
    problems = [] if header_ok else ["the first line does not name its generator"]
    names = [row.get("port") for row in rows]
    if sorted(names) != sorted(pins):
        problems.append(f"ports differ from the DEF: missing {listed(set(pins) - set(names))}, "
                        f"extra {listed(set(names) - set(pins))}, {len(names) - len(set(names))} repeated")
    wrong = []
    by_edge = {}
    for row in rows:
        pin = pins.get(row.get("port"))
        if pin is None or len(pin["shapes"]) != 1:
            continue
        layer, rect = pin["shapes"][0]
        edge = ("west" if rect[0] == die[0] else "east" if rect[2] == die[2]
                else "north" if rect[3] == die[3] else "south" if rect[1] == die[1] else "none")
        middle = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        on_edge = {"west": (die[0], middle[1]), "east": (die[2], middle[1]),
                   "north": (middle[0], die[3]), "south": (middle[0], die[1])}.get(edge, middle)
        centre = (on_edge[0] / units, on_edge[1] / units)
        try:
            position = (float(row["x_um"]), float(row["y_um"]))
            order = int(row["order"])
        except (KeyError, TypeError, ValueError):
            wrong.append(row.get("port"))
            continue
        if (row["layer"] != layer or row["edge"] != edge or row["direction"] != pin["direction"].lower()
                or abs(position[0] - centre[0]) > 0.5 / units or abs(position[1] - centre[1]) > 0.5 / units):
            wrong.append(row["port"])
        along = centre[1] if edge in ("west", "east") else centre[0]
        by_edge.setdefault(edge, []).append((along, order, row["port"]))
    if wrong:
        problems.append(f"{len(wrong)} rows differ from the DEF: {listed(wrong)}")
    for edge, entries in by_edge.items():
        orders = [order for _, order, _ in sorted(entries)]
        if orders != list(range(1, len(entries) + 1)):
            problems.append(f"the {edge} edge is not numbered in order along it")
    results.append(("pin_order", not problems, "; ".join(problems) if problems else
                    f"{len(rows)} ports: " + ", ".join(f"{edge} {len(entries)}" for edge, entries in by_edge.items())))


# ----------------------------------------------------------------------------
# Netlists, parasitics and layout
# ----------------------------------------------------------------------------

def physical_masters(platform):
    masters = set()
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    if not paths:
        raise Unreadable(f"no cell LEF under {platform}/lef")
    for path in paths:
        master = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["CLASS"] and master and " ".join(words[1:]) in PHYSICAL_CLASSES:
                masters.add(master)
    return masters


def read_netlist(path):
    ports = {}
    counts = {}
    instance = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+|\S+)\s+\(")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;")
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    with handle:
        for line in handle:
            found = instance.match(line)
            if found:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
                continue
            found = declaration.match(line)
            if found:
                kind, high, low, name = found.groups()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
    return ports, counts


def check_netlists(views, design, platform, results):
    try:
        physical = physical_masters(platform)
    except Unreadable as error:
        results.append(("netlist", False, str(error)))
        return
    components = len(design["masters"])
    filler = sum(1 for master in design["masters"].values() if master in physical)
    for name, supplies, expected in (("mrp_physical.v", True, components), ("mrp.v", False, components - filler)):
        try:
            ports, counts = read_netlist(os.path.join(views, name))
        except Unreadable as error:
            results.append((f"netlist/{name}", False, str(error)))
            continue
        wanted = {pin_name: pin["direction"].lower() for pin_name, pin in design["pins"].items()
                  if supplies or pin["use"] not in ("POWER", "GROUND")}
        total = sum(counts.values())
        kept = sum(count for master, count in counts.items() if master in physical)
        problems = []
        if ports != wanted:
            problems.append(f"ports differ from the DEF: {listed(set(ports.items()) ^ set(wanted.items()))}")
        if total != expected:
            problems.append(f"{total} instances, expected {expected}")
        if not supplies and kept:
            problems.append(f"{kept} physical-only instances left")
        results.append((f"netlist/{name}", not problems, "; ".join(problems) if problems else
                        f"{len(ports)} ports, {total} instances, {kept} of them physical only"))


def check_parasitics(views, design, results):
    pins = signal_pins(design)
    for corner in CORNERS:
        path = os.path.join(views, f"mrp_{corner}.spef")
        ports = {}
        names = {}
        design_name = None
        try:
            with open(path) as handle:
                section = None
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "*DESIGN":
                        design_name = line.split('"')[1]
                    elif words[0] in ("*NAME_MAP", "*PORTS"):
                        section = words[0]
                    elif words[0].startswith("*D_NET"):
                        break
                    elif section == "*NAME_MAP" and len(words) == 2:
                        names[words[0]] = words[1]
                    elif section == "*PORTS":
                        ports[names.get(words[0], words[0])] = words[1]
        except OSError as error:
            results.append((f"spef/{corner}", False, f"cannot read {path} ({error.strerror})"))
            continue
        wanted = {name: pin["direction"][0] for name, pin in pins.items()}
        results.append((f"spef/{corner}", design_name == "mrp" and ports == wanted,
                        f"design {design_name}, {len(ports)} ports, DEF {len(wanted)}"))


def check_layout(views, design, results):
    path = os.path.join(views, "mrp.gds")
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(path)
    except Exception as error:
        results.append(("gds", False, f"cannot read {path} ({error})"))
        return
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    inside = box is not None and box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3 \
        and box.right <= die[2] + 1e-3 and box.top <= die[3] + 1e-3
    results.append(("gds", tops == ["mrp"] and inside,
                    f"top cells {tops}, extent {box} um within the die {die}"))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checks(views, design, config, platform, heavy=True):
    results = []
    check_lef(views, design, results)
    sdcs = check_sdc(views, design, results)
    try:
        exempt = exemptions(config)
    except Unreadable as error:
        results.append(("liberty", False, str(error)))
    else:
        check_liberty(views, design, sdcs.get("func"), exempt, results)
    check_pin_order(os.path.join(views, "pin_order.csv"), design, results)
    if heavy:
        check_netlists(views, design, platform, results)
        check_parasitics(views, design, results)
        check_layout(views, design, results)
    return results


def print_results(results):
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:30s} {text}")


def replace_once(path, old, new):
    text = read_text(path)
    if text.count(old) < 1:
        raise Unreadable(f"self-test: {old!r} not found in {path}")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))


def self_test(views, design, config, platform):
    """Plants one fault at a time in a copy of the views; each must fail a check."""
    pin = sorted(signal_pins(design))[0]
    lef_pin = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", read_text(os.path.join(views, "mrp.lef")), re.S)
    first_rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef_pin.group(0)) if lef_pin else None
    if not first_rect:
        raise Unreadable(f"self-test: no pin {pin} in the abstract")
    moved_rect = "RECT  " + " ".join(f"{float(value) + 0.144:.3f}" if index % 2 == 0 else value
                                     for index, value in enumerate(first_rect.groups())) + " ;"
    faults = [
        ("a pin missing from the abstract", "mrp.lef", lef_pin.group(0), "", "lef/"),
        ("a pin moved by 0.144 um", "mrp.lef", first_rect.group(0), moved_rect, "lef/shapes"),
        ("a setup arc missing from the SS model", "mrp_SS.lib", "timing_type : setup_rising;", "timing_type : combinational;", "liberty/SS/arcs"),
        ("the FF model written with the SS delays", "mrp_FF.lib", None, None, "liberty/"),
        ("two pins swapped in the pin order", "pin_order.csv", None, None, "pin_order"),
    ]
    clean = [name for name, passed, _ in run_checks(views, design, config, platform, heavy=False) if not passed]
    if clean:
        print(f"MISSED  the views fail before any fault is planted: {listed(clean)}")
        return False
    caught = 0
    with tempfile.TemporaryDirectory() as scratch:
        for text, file_name, old, new, expected in faults:
            copy = os.path.join(scratch, text.replace(" ", "_"))
            os.makedirs(copy)
            for name in os.listdir(views):
                os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(copy, name))
            target = os.path.join(copy, file_name)
            os.unlink(target)
            if file_name == "mrp_FF.lib":
                shutil.copy(os.path.join(views, "mrp_SS.lib"), target)
                replace_once(target, "library (mrp_SS)", "library (mrp_FF)")
            elif file_name == "pin_order.csv":
                lines = read_text(os.path.join(views, file_name)).splitlines(keepends=True)
                lines[2], lines[3] = lines[2].replace(",1,", ",2,", 1), lines[3].replace(",2,", ",1,", 1)
                with open(target, "w") as handle:
                    handle.writelines(lines)
            else:
                shutil.copy(os.path.join(views, file_name), target)
                replace_once(target, old, new)
            failed = [(name, detail) for name, passed, detail in run_checks(copy, design, config, platform, heavy=False)
                      if not passed]
            hit = [name for name, _ in failed if name.startswith(expected)]
            caught += bool(hit)
            shown = "; ".join(f"{name}: {detail[:120]}" for name, detail in failed[:2])
            print(f"{'caught' if hit else 'MISSED'}  {text}: {shown if failed else 'every check passed'}")
    return caught == len(faults)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed database's DEF.")
    parser.add_argument("--views", default="build/mrp/views")
    parser.add_argument("--def", dest="def_path", default="build/mrp/6_final.def")
    parser.add_argument("--config", default="signoff/mrp.toml")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of the views; each must fail")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_path)
    except Unreadable as error:
        print(f"VIEWS CHECK FAIL: {error}")
        sys.exit(1)

    if arguments.self_test:
        try:
            passed = self_test(arguments.views, design, arguments.config, arguments.platform)
        except Unreadable as error:
            print(f"VIEWS SELF-TEST FAIL: {error}")
            sys.exit(1)
        print("VIEWS SELF-TEST PASS: every planted fault failed a check" if passed
              else "VIEWS SELF-TEST FAIL: a planted fault passed")
        sys.exit(0 if passed else 1)

    try:
        results = run_checks(arguments.views, design, arguments.config, arguments.platform)
    except Exception as error:
        print(f"VIEWS CHECK FAIL: the check stopped ({type(error).__name__}: {error})")
        sys.exit(1)
    print_results(results)
    failed = [name for name, passed, _ in results if not passed]
    if failed:
        print(f"VIEWS CHECK FAIL: {len(failed)} of {len(results)} checks failed ({listed(failed)})")
        sys.exit(1)
    print(f"VIEWS CHECK PASS: {len(results)} checks on {arguments.views} against {arguments.def_path}")


if __name__ == "__main__":
    main()
