# ---------------------------------------------------------------
# liberty_ports.py: port timing and capacitance tables of the views
# ---------------------------------------------------------------
#
# A report, not a check. Reads the slow and fast Liberty views that
# flow/handoff/timing_model.tcl writes and prints the two tables of the
# integration notes, section 10.2, as reStructuredText:
# - per group of ports, the range of each arc's values over the rising
#   and falling entries of every port in the group; clock-to-output is
#   read at the 10 fF budget load, interpolated on the view's first two
#   load points;
# - per group of ports, the pin capacitance.
# A port that a group names and the view lacks, an arc of a group that
# no port has, or a line of a table that does not parse stops it.
#
#   python3 scripts/liberty_ports.py views/hurghada_wid_slow.lib views/hurghada_wid_fast.lib

import re
import sys

LOAD = 0.010  # pF, the budget load of the output ports

# (label, port patterns, [(figure, arc kind)])
ARCS = [
    ("``pix_clk``", [r"pix_clk"], [("clock tree path", "tree")]),
    ("``ring_clk``", [r"ring_clk"], [("clock tree path", "tree")]),
    ("``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``",
     [r"pix_tdata\[\d+\]", r"pix_tvalid", r"pix_tuser", r"pix_tlast"],
     [("setup", "setup_rising"), ("hold", "hold_rising")]),
    ("``rec_tready``", [r"rec_tready"], [("setup", "setup_rising"), ("hold", "hold_rising")]),
    ("``ring_sdi``, ``ring_shift``, ``ring_capture``, ``ring_update``",
     [r"ring_sdi", r"ring_shift", r"ring_capture", r"ring_update"],
     [("setup", "setup_rising"), ("hold", "hold_rising")]),
    ("``scan_in[0..6]``", [r"scan_in\[[0-6]\]"], [("setup", "setup_rising"), ("hold", "hold_rising")]),
    ("``scan_in[7]``", [r"scan_in\[7\]"], [("setup", "setup_rising"), ("hold", "hold_rising")]),
    ("``pix_rst_n``", [r"pix_rst_n"], [("recovery", "setup_rising")]),
    ("``ring_rst_n``", [r"ring_rst_n"], [("recovery", "setup_rising")]),
    ("``pix_tready``", [r"pix_tready"], [("clock-to-output", "rising_edge")]),
    ("``rec_tdata``, ``rec_tvalid``", [r"rec_tdata\[\d+\]", r"rec_tvalid"],
     [("clock-to-output", "rising_edge")]),
    ("``ring_sdo``", [r"ring_sdo"], [("clock-to-output", "rising_edge")]),
]

CAPS = [
    ("``pix_clk``", [r"pix_clk"]),
    ("``ring_clk``", [r"ring_clk"]),
    ("``ring_capture``", [r"ring_capture"]),
    ("``test_mode``", [r"test_mode"]),
    ("``scan_en``", [r"scan_en"]),
    ("other inputs", "input"),
    ("outputs", "output"),
]


def fail(text):
    print(f"FAIL liberty_ports: {text}")
    sys.exit(1)


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").split(",")]
    except ValueError:
        fail(f"unparsed values in {where}: {text}")


def read_lib(path):
    """Ports of the block: name -> {"direction", "capacitance", "arcs": [(type, {table: values}, index)]}"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    ports = {}
    pin = None
    arc = None
    table = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{$', text)
        if match:
            pin = {"direction": None, "capacitance": None, "arcs": []}
            ports[match.group(1)] = pin
            arc = None
            continue
        if re.match(r"(bus|bundle|pg_pin|cell)\(", text):
            # a bus's or a supply's own attributes belong to no port
            pin = None
            arc = None
            continue
        if pin is None:
            continue
        match = re.match(r"(direction|capacitance)\s*:\s*([^;]+);$", text)
        if match and arc is None:
            key, value = match.groups()
            if key == "capacitance":
                try:
                    value = float(value)
                except ValueError:
                    fail(f"unparsed capacitance at {where}: {text}")
            pin[key] = value
            continue
        if text == "timing() {":
            arc = {"type": None, "tables": {}, "index": None}
            pin["arcs"].append(arc)
            continue
        if arc is None:
            continue
        match = re.match(r"timing_type\s*:\s*(\w+);$", text)
        if match:
            arc["type"] = match.group(1)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)"
                         r"\((\w+)\)\s*\{$", text)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'index_1\("([^"]*)"\);$', text)
        if match:
            arc["index"] = numbers(match.group(1), where)
            continue
        match = re.match(r'values\("([^)]*)"\);$', text)
        if match:
            if table is None:
                fail(f"values outside a table at {where}")
            arc["tables"][table] = numbers(match.group(1), where)
            table = None
            continue
    if not ports:
        fail(f"no pin in {path}")
    for name, pin in ports.items():
        if pin["direction"] not in ("input", "output"):
            fail(f"{path}: pin {name} has no direction")
        if pin["capacitance"] is None:
            fail(f"{path}: pin {name} has no capacitance")
        for arc in pin["arcs"]:
            if arc["type"] is None or not arc["tables"]:
                fail(f"{path}: an arc of pin {name} has no type or no table")
    return ports


def members(ports, patterns, path):
    found = []
    for pattern in patterns:
        names = [name for name in ports if re.fullmatch(pattern, name)]
        if not names:
            fail(f"{path}: no port matches {pattern}")
        found += names
    return found


def at_load(arc, values, name):
    index = arc["index"]
    if index is None or len(index) != len(values) or len(index) < 2:
        fail(f"pin {name}: clock-to-output table without a matching load index")
    x0, x1 = index[0], index[1]
    if not x0 <= LOAD <= x1:
        fail(f"pin {name}: the budget load lies outside the table's first two points")
    return values[0] + (values[1] - values[0]) * (LOAD - x0) / (x1 - x0)


def arc_values(ports, names, kind, path):
    values = []
    for name in names:
        for arc in ports[name]["arcs"]:
            if kind == "tree":
                if arc["type"] not in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                values += [v for table in ("cell_rise", "cell_fall") for v in arc["tables"].get(table, [])]
            elif arc["type"] == kind:
                if kind == "rising_edge":
                    for table in ("cell_rise", "cell_fall"):
                        if table in arc["tables"]:
                            values.append(at_load(arc, arc["tables"][table], name))
                else:
                    values += [v for table in ("rise_constraint", "fall_constraint")
                               for v in arc["tables"].get(table, [])]
    if not values:
        fail(f"{path}: no {kind} arc on {', '.join(names[:3])}")
    return values


def span(values, digits, unit=1.0):
    low, high = min(values) * unit, max(values) * unit
    if f"{low:.{digits}f}" == f"{high:.{digits}f}":
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def table(widths, header, rows):
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    for cells in header:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    out.append(rule)
    for cells in rows:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) != 3:
        fail("usage: liberty_ports.py SLOW.lib FAST.lib")
    slow_path, fast_path = sys.argv[1:]
    slow, fast = read_lib(slow_path), read_lib(fast_path)
    if sorted(slow) != sorted(fast):
        fail("the two views hold different ports")

    rows = []
    for label, patterns, figures in ARCS:
        names = members(slow, patterns, slow_path)
        # a long label is split over the rows of its group, as in the notes
        lines = [label]
        if len(label) > 33:
            parts = label.split(", ")
            half = (len(parts) + 1) // 2
            lines = [", ".join(parts[:half]) + ",", ", ".join(parts[half:])]
        for position, (figure, kind) in enumerate(figures):
            rows.append([lines[position] if position < len(lines) else "", figure,
                         span(arc_values(slow, names, kind, slow_path), 3),
                         span(arc_values(fast, names, kind, fast_path), 3)])
    print(table([33, 20, 20, 20], [["Ports", "Figure", "Slow (ns)", "Fast (ns)"]], rows))
    print()

    named = set()
    for label, patterns in CAPS:
        if isinstance(patterns, list):
            named.update(members(slow, patterns, slow_path))
    rows = []
    for label, patterns in CAPS:
        if isinstance(patterns, list):
            names = members(slow, patterns, slow_path)
        else:
            names = [name for name, pin in slow.items()
                     if pin["direction"] == patterns and name not in named]
            if not names:
                fail(f"{slow_path}: no {patterns} port outside the named rows")
        rows.append([label, span([slow[n]["capacitance"] for n in names], 1, 1000.0),
                     span([fast[n]["capacitance"] for n in names], 1, 1000.0)])
    print(table([45, 20, 20], [["Ports", "Slow (fF)", "Fast (fF)"]], rows))


if __name__ == "__main__":
    main()
