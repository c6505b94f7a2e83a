#!/usr/bin/env python3
"""Port arc table of the integration notes, from the block's timing models.

Usage: python3 scripts/port_arcs.py [--clock] [VIEWS_DIR]   (default build/mrp/views)

Reads mrp_SS.lib, mrp_TT.lib and mrp_FF.lib as written by make views and
prints the table of section 7 of the integration notes: for each group of
ports the range over its ports of the worse of the rise and fall values, in
ps, of setup and hold against clk and of clock-to-output at a load of 5 fF.
It stops with an error on a model that it cannot read whole, on a port of no
group and on a group without arcs. With --clock it prints instead the table
of section 4.1: the clock-tree path arcs of the clk pin, minimum and maximum,
each as the range of its rise and fall values.
"""

import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
LOAD_FF = 5.0

# Rows of the table: label, arc, test on (port name, direction)
ROWS = [
    ("``in_*`` inputs", "setup", lambda n, d: n.startswith("in_") and d == "input"),
    ("``in_*`` inputs", "hold", lambda n, d: n.startswith("in_") and d == "input"),
    ("``in_ready``", "clock", lambda n, d: n == "in_ready"),
    ("``out_ready``", "setup_hold", lambda n, d: n == "out_ready"),
    ("``out_*`` outputs", "clock", lambda n, d: n.startswith("out_") and d == "output"),
    ("``desc_ready``", "setup_hold", lambda n, d: n == "desc_ready"),
    ("``desc_*`` outputs", "clock", lambda n, d: n.startswith("desc_") and d == "output"),
    ("``axil_*`` inputs", "setup", lambda n, d: n.startswith("axil_") and d == "input"),
    ("``axil_*`` inputs", "hold", lambda n, d: n.startswith("axil_") and d == "input"),
    ("``axil_*`` outputs", "clock",
     lambda n, d: n.startswith("axil_") and d == "output" and n != "axil_phase"),
    ("``axil_phase``", "clock", lambda n, d: n == "axil_phase"),
    ("``rst_core_n``, ``rst_axil_n``", "setup", lambda n, d: n in ("rst_core_n", "rst_axil_n")),
    ("``scan_out``", "clock", lambda n, d: n.startswith("scan_out")),
]
ARC_NAMES = {"setup": "Setup", "hold": "Hold", "clock": "Clock to out",
             "setup_hold": "Setup, hold"}
# Ports that carry no arc of their own: the clock, the test ports that the
# models hold at 0 or leave out, and the inputs and outputs that the notes
# list as without arcs
NO_ROW = re.compile(r"^(clk|scan_en|scan_in(\[\d+\])?)$")


def parse(path):
    """Return {port: {"direction": d, "arcs": [(type, related, values)]}}."""
    text = path.read_text()
    ports = {}
    port = None
    timing = None
    table = None
    depth = 0
    port_depth = timing_depth = table_depth = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{$', stripped)
        if match:
            port = {"direction": None, "arcs": []}
            ports[match.group(1)] = port
            port_depth = depth
        elif port is not None and stripped == "timing() {":
            timing = {"type": None, "related": None, "tables": {}}
            timing_depth = depth
        elif timing is not None and re.match(r"\w+\((\w+)\)\s*\{$", stripped):
            table = re.match(r"(\w+)\(", stripped).group(1)
            timing["tables"][table] = {"template": re.match(r"\w+\((\w+)\)", stripped).group(1)}
            table_depth = depth
        elif port is not None and stripped.startswith("direction"):
            port["direction"] = stripped.split(":")[1].strip(" ;")
        elif timing is not None and stripped.startswith("related_pin"):
            timing["related"] = stripped.split(":")[1].strip(' ";')
        elif timing is not None and stripped.startswith("timing_type"):
            timing["type"] = stripped.split(":")[1].strip(" ;")
        elif table is not None and stripped.startswith("index_1"):
            timing["tables"][table]["index"] = [float(v) for v in
                                                re.search(r'"([^"]*)"', stripped).group(1).split(",")]
        elif table is not None and stripped.startswith("values"):
            timing["tables"][table]["values"] = [float(v) for v in
                                                 re.search(r'"([^"]*)"', stripped).group(1).split(",")]
        depth += stripped.count("{") - stripped.count("}")
        if table is not None and depth <= table_depth:
            if "values" not in timing["tables"][table]:
                sys.exit(f"{path}:{number}: table {table} without values")
            table = None
        if timing is not None and depth <= timing_depth:
            if timing["type"] is None or (timing["related"] is None
                                          and not timing["type"].endswith("clock_tree_path")):
                sys.exit(f"{path}:{number}: timing group without type or related pin")
            port["arcs"].append(timing)
            timing = None
        if port is not None and depth <= port_depth:
            if port["direction"] is None:
                sys.exit(f"{path}:{number}: pin without direction")
            port = None
    if depth != 0:
        sys.exit(f"{path}: braces do not balance")
    if not ports:
        sys.exit(f"{path}: no pins")
    return ports


def at_load(table):
    """Value of a one-dimensional table at LOAD_FF, or its scalar."""
    values = table["values"]
    if len(values) == 1:
        return values[0]
    index = table.get("index")
    if not index or len(index) != len(values):
        sys.exit("a table's index and values differ in length")
    for low in range(len(index) - 1):
        if index[low] <= LOAD_FF <= index[low + 1] or low == len(index) - 2:
            share = (LOAD_FF - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    sys.exit("empty table")


def arc_value(port, kind):
    """Worse of rise and fall of the port's arc of this kind against clk."""
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "clock": "rising_edge"}[kind]
    found = [a for a in port["arcs"] if a["type"] == wanted and a["related"] == "clk"]
    if not found:
        return None
    if len(found) > 1:
        sys.exit(f"more than one {wanted} arc on a port")
    names = ("cell_rise", "cell_fall") if kind == "clock" else ("rise_constraint", "fall_constraint")
    values = [at_load(found[0]["tables"][n]) for n in names if n in found[0]["tables"]]
    if not values:
        sys.exit(f"{wanted} arc without tables")
    return max(values)


def span(values):
    low, high = round(min(values)), round(max(values))
    return f"{low}" if low == high else f"{low}..{high}"


def clock_table(models):
    """Rows of the clk pin's clock-tree path arcs at each corner."""
    cells = []
    for label, wanted in (("Minimum, rise and fall", "min_clock_tree_path"),
                          ("Maximum, rise and fall", "max_clock_tree_path")):
        row = [label]
        for corner in CORNERS:
            clock = models[corner].get("clk")
            if clock is None:
                sys.exit(f"no clk pin in the model of {corner}")
            found = [a for a in clock["arcs"] if a["type"] == wanted]
            if len(found) != 1:
                sys.exit(f"{corner}: {len(found)} {wanted} arcs on clk")
            values = [at_load(found[0]["tables"][n]) for n in ("cell_rise", "cell_fall")
                      if n in found[0]["tables"]]
            if len(values) != 2:
                sys.exit(f"{corner}: {wanted} without rise and fall")
            low, high = round(min(values)), round(max(values))
            row.append(f"{low}-{high}")
        cells.append(row)
    return [["Arc of ``clk`` (ps)", *CORNERS]], cells


def print_table(header, cells):
    widths = [max(len(r[i]) for r in cells + header) for i in range(len(header[0]))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header[0], widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


def main():
    arguments = sys.argv[1:]
    clock = "--clock" in arguments
    arguments = [a for a in arguments if a != "--clock"]
    views = Path(arguments[0] if arguments else "build/mrp/views")
    models = {}
    for corner in CORNERS:
        path = views / f"mrp_{corner}.lib"
        if not path.is_file():
            sys.exit(f"{path}: missing")
        models[corner] = parse(path)
    names = set(models["SS"])
    for corner in CORNERS[1:]:
        if set(models[corner]) != names:
            sys.exit(f"the models of SS and {corner} have different ports")

    if clock:
        print_table(*clock_table(models))
        return

    # Every port with an arc belongs to a row
    for name, port in models["SS"].items():
        if not port["arcs"] or NO_ROW.match(name):
            continue
        if not any(test(name, port["direction"]) for _, _, test in ROWS):
            sys.exit(f"port {name} has arcs but no row")

    cells = []
    for label, kind, test in ROWS:
        row = [label, ARC_NAMES[kind]]
        for corner in CORNERS:
            ports = [p for n, p in models[corner].items() if test(n, p["direction"])]
            if kind == "setup_hold":
                setup = [v for v in (arc_value(p, "setup") for p in ports) if v is not None]
                hold = [v for v in (arc_value(p, "hold") for p in ports) if v is not None]
                if not setup or not hold:
                    sys.exit(f"{label} at {corner}: no setup or hold arc")
                row.append(f"{span(setup)}, {span(hold)}")
            else:
                values = [v for v in (arc_value(p, kind) for p in ports) if v is not None]
                if not values:
                    sys.exit(f"{label} {kind} at {corner}: no arc")
                row.append(span(values))
        cells.append(row)

    print_table([["Ports", "Arc", *CORNERS]], cells)


if __name__ == "__main__":
    main()
