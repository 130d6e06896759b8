#!/usr/bin/env python3
# ---------------------------------------------------------------
# eqy_gating.py: clock gates as register enables for EQY
# ---------------------------------------------------------------

import argparse
import collections
import json
import sys

GATE = "wid_clock_gate"

# Flip-flop kinds whose clock may come from a gate, with the enabled kind
ENABLED = {
    "$dff":    "$dffe",
    "$dffe":   "$dffe",
    "$adff":   "$adffe",
    "$adffe":  "$adffe",
    "$aldff":  "$aldffe",
    "$aldffe": "$aldffe",
    "$dffsr":  "$dffsre",
    "$dffsre": "$dffsre",
}

# Cells through which a held input stays at 0
BITWISE_ZERO = {"$buf", "$pos", "$or", "$mux"}
REDUCE_ZERO = {"$reduce_or", "$reduce_bool", "$logic_or"}


class CheckError(Exception):
    pass


def is_true(value):
    return int(str(value), 2) != 0 if set(str(value)) <= {"0", "1"} else bool(value)


def is_blackbox(module):
    attributes = module.get("attributes", {})
    return any(is_true(attributes.get(key, "0")) for key in ("blackbox", "whitebox"))


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            names[bit].append(label)
    return names


def next_bit(module):
    bits = [0]
    for net in module["netnames"].values():
        bits += [bit for bit in net["bits"] if isinstance(bit, int)]
    for cell in module["cells"].values():
        for signal in cell["connections"].values():
            bits += [bit for bit in signal if isinstance(bit, int)]
    return max(bits) + 1


def input_bits(cell):
    directions = cell.get("port_directions", {})
    for port, signal in cell["connections"].items():
        if directions.get(port) == "input":
            yield port, signal


# ---------------------------------------------------------------
# Held inputs
# ---------------------------------------------------------------

# Bits at 0 while the held bits are 0, each with the inputs it comes from
def zero_bits(module, held):
    zero = dict(held)

    def source(bit):
        if bit == "0":
            return frozenset()
        return zero.get(bit)

    changed = True
    while changed:
        changed = False
        for cell in module["cells"].values():
            kind = cell["type"]
            links = cell["connections"]
            outputs = []
            if kind in BITWISE_ZERO:
                width = len(links["Y"])
                inputs = [links[port] for port in ("A", "B") if port in links]
                if any(len(signal) != width for signal in inputs):
                    continue
                for index, bit in enumerate(links["Y"]):
                    sources = [source(signal[index]) for signal in inputs]
                    if all(item is not None for item in sources):
                        outputs.append((bit, frozenset().union(*sources)))
            elif kind == "$and":
                width = len(links["Y"])
                if len(links["A"]) != width or len(links["B"]) != width:
                    continue
                for index, bit in enumerate(links["Y"]):
                    sources = [item for item in (source(links["A"][index]), source(links["B"][index]))
                               if item is not None]
                    if sources:
                        outputs.append((bit, min(sources, key=len)))
            elif kind in REDUCE_ZERO:
                sources = [source(bit) for port in ("A", "B") if port in links for bit in links[port]]
                if all(item is not None for item in sources):
                    outputs.append((links["Y"][0], frozenset().union(*sources)))
            for bit, origin in outputs:
                if isinstance(bit, int) and bit not in zero:
                    zero[bit] = origin
                    changed = True
    return zero


# Every module has one instance, so a port that the held top inputs drive
# can be tied to 0 inside the module itself.
def hold_inputs(design, top, names):
    modules = design["modules"]
    top_module = modules[top]
    held = {}
    for name in names:
        port = top_module["ports"].get(name)
        if port is None or port["direction"] != "input":
            raise CheckError(f"{top} has no input {name}")
        for bit in port["bits"]:
            held[bit] = frozenset([name])

    zeros = {}
    pending = [(top, held)]
    while pending:
        name, held = pending.pop()
        module = modules[name]
        zeros[name] = zero_bits(module, held)

        for cell in module["cells"].values():
            child = modules.get(cell["type"])
            if child is None or is_blackbox(child):
                continue
            child_held = {}
            for port, signal in cell["connections"].items():
                if child["ports"].get(port, {}).get("direction") != "input":
                    continue
                for outer, inner in zip(signal, child["ports"][port]["bits"]):
                    if zeros[name].get(outer):
                        child_held[inner] = zeros[name][outer]
            pending.append((cell["type"], child_held))

        for cell in module["cells"].values():
            if cell["type"] == GATE:
                continue
            for port, signal in input_bits(cell):
                cell["connections"][port] = ["0" if bit in held else bit for bit in signal]
    return zeros


# ---------------------------------------------------------------
# Gates as enables
# ---------------------------------------------------------------

# The gate's latch is open while clk is low, so gclk rises at a rising edge of
# clk exactly when enable was high before that edge. With test_enable at 0, a
# register on gclk is therefore the same register on clk with enable ANDed into
# its own. Any other load of gclk stops the check.
def model_gates(design, zeros):
    modules = design["modules"]
    totals = collections.Counter()
    reach = collections.Counter()
    gated = collections.defaultdict(list)

    for name, module in modules.items():
        if is_blackbox(module):
            continue
        cells = module["cells"]
        gates = {cell_name: cell for cell_name, cell in cells.items() if cell["type"] == GATE}
        if not gates:
            continue
        names = bit_names(module)

        def label(bit):
            return names[bit][0] if names.get(bit) else str(bit)

        gclk = {}
        for cell_name, cell in gates.items():
            links = cell["connections"]
            for port in ("clk", "enable", "test_enable", "gclk"):
                if len(links.get(port, [])) != 1:
                    raise CheckError(f"{name}: gate {cell_name} has no single-bit {port}")
            test_enable = links["test_enable"][0]
            origin = frozenset() if test_enable == "0" else zeros[name].get(test_enable)
            if origin is None:
                raise CheckError(f"{name}: gate {cell_name} test_enable ({label(test_enable)}) "
                                 "is not held at 0 by the held inputs")
            for held in origin:
                reach[held] += 1
            if not origin:
                reach["constant 0"] += 1
            gclk[links["gclk"][0]] = cell_name

        # Plain copies of a gated clock are the gated clock too
        copies = [cell for cell in cells.values() if cell["type"] in ("$buf", "$pos")
                  and len(cell["connections"]["A"]) == len(cell["connections"]["Y"])]
        copy_ids = {id(cell) for cell in copies}
        changed = True
        while changed:
            changed = False
            for cell in copies:
                for outer, inner in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    if outer in gclk and inner not in gclk:
                        gclk[inner] = gclk[outer]
                        changed = True

        # A gate clocked by another gate's output takes both enables.
        fresh = next_bit(module)
        source = {}

        def resolve(cell_name, seen=()):
            nonlocal fresh
            if cell_name in source:
                return source[cell_name]
            if cell_name in seen:
                raise CheckError(f"{name}: gate {cell_name} is in a loop of gates")
            links = gates[cell_name]["connections"]
            clock, enable = links["clk"][0], links["enable"][0]
            if clock in gclk:
                clock, outer = resolve(gclk[clock], seen + (cell_name,))
                cells[f"$eqy_gating$and${fresh}"] = and_cell(outer, enable, fresh)
                enable, fresh = fresh, fresh + 1
            source[cell_name] = (clock, enable)
            return clock, enable

        for cell_name in gates:
            resolve(cell_name)

        # Every other load of a gated clock must be a rising-edge flip-flop clock.
        for cell_name, cell in list(cells.items()):
            if cell["type"] == GATE or id(cell) in copy_ids:
                continue
            loads = [(port, bit) for port, signal in cell["connections"].items() for bit in signal if bit in gclk]
            for port, bit in loads:
                gate = gclk[bit]
                if port != "CLK" or cell["type"] not in ENABLED:
                    raise CheckError(f"{name}: gated clock {label(bit)} of {gate} drives "
                                     f"{cell['type']} {cell_name} port {port}")
                if not is_true(cell["parameters"].get("CLK_POLARITY", "1")):
                    raise CheckError(f"{name}: {cell_name} takes falling edges of the gated clock "
                                     f"{label(bit)}, which an enable cannot model")
                clock, enable = source[gate]
                fresh = enable_flop(cells, cell, clock, enable, fresh)
                gated[name].append(cell)
                totals["registers"] += 1
                totals["bits"] += len(cell["connections"]["Q"])

        for port_name, port in module["ports"].items():
            if set(port["bits"]) & set(gclk):
                raise CheckError(f"{name}: gated clock leaves the module through port {port_name}")

        for cell_name in gates:
            del cells[cell_name]
        totals["gates"] += len(gates)
        totals["modules"] += 1

    modules.pop(GATE, None)
    for name, module in modules.items():
        for cell_name, cell in module["cells"].items():
            if cell["type"] == GATE:
                raise CheckError(f"{name}: gate {cell_name} left in place")
    return totals, reach, gated


def and_cell(first, second, output):
    return {
        "hide_name": 1,
        "type": "$and",
        "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [first], "B": [second], "Y": [output]},
    }


def enable_flop(cells, cell, clock, enable, fresh):
    links = cell["connections"]
    parameters = cell["parameters"]
    if "EN" in links:
        own = links["EN"][0]
        if not is_true(parameters.get("EN_POLARITY", "1")):
            cells[f"$eqy_gating$not${fresh}"] = {
                "hide_name": 1,
                "type": "$not",
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": [own], "Y": [fresh]},
            }
            own, fresh = fresh, fresh + 1
        cells[f"$eqy_gating$and${fresh}"] = and_cell(own, enable, fresh)
        enable, fresh = fresh, fresh + 1
    cell["type"] = ENABLED[cell["type"]]
    parameters["EN_POLARITY"] = 1
    links["CLK"] = [clock]
    links["EN"] = [enable]
    cell.setdefault("port_directions", {})["EN"] = "input"
    return fresh


# ---------------------------------------------------------------
# Match points
# ---------------------------------------------------------------

# The logic nets that feed a gated register, back to registers and pins, are
# renamed out of EQY's match, so that an enable and the data it qualifies
# (write_valid and write_onehot, for example) stay in one partition.
def hide_logic_nets(design, gated):
    modules = design["modules"]
    hidden = 0
    for name, flops in gated.items():
        module = modules[name]
        stops = set()
        driver = {}
        for port in module["ports"].values():
            stops.update(port["bits"])
        for cell in module["cells"].values():
            links = cell["connections"]
            directions = cell.get("port_directions", {})
            if cell["type"] in modules or "Q" in links:
                for port, signal in links.items():
                    if cell["type"] in modules or directions.get(port) == "output":
                        stops.update(signal)
                continue
            for port, signal in links.items():
                if directions.get(port) == "output":
                    for bit in signal:
                        driver[bit] = cell

        # Fan-in of every gated register
        cone = set()
        pending = [bit for cell in flops for port, signal in input_bits(cell) for bit in signal]
        while pending:
            bit = pending.pop()
            if not isinstance(bit, int) or bit in cone or bit in stops:
                continue
            cone.add(bit)
            if bit in driver:
                pending += [inner for port, signal in input_bits(driver[bit]) for inner in signal]

        renamed = {}
        for net_name, net in module["netnames"].items():
            bits = [bit for bit in net["bits"] if isinstance(bit, int)]
            if not net.get("hide_name") and set(bits) & cone and not set(bits) & stops:
                renamed[f"$eqy_gating$logic${net_name}"] = dict(net, hide_name=1)
                hidden += 1
            else:
                renamed[net_name] = net
        module["netnames"] = renamed
    return hidden


# ---------------------------------------------------------------
# Clocks by register
# ---------------------------------------------------------------

# EQY steps every register on one global clock, so the clocks are compared here
def clock_table(design):
    table = collections.defaultdict(set)
    for name, module in design["modules"].items():
        if is_blackbox(module):
            continue
        ports = {bit: port_name for port_name, port in module["ports"].items() for bit in port["bits"]}
        nets = collections.defaultdict(list)
        for net_name, net in module["netnames"].items():
            if not net.get("hide_name"):
                for bit in net["bits"]:
                    nets[bit].append(net_name)

        def clock_name(bit):
            if bit in ports:
                return ports[bit]
            return min(nets[bit]) if nets.get(bit) else f"${bit}"

        for cell in module["cells"].values():
            links = cell["connections"]
            if "CLK" not in links or "Q" not in links:
                continue
            edge = "rise" if is_true(cell["parameters"].get("CLK_POLARITY", "1")) else "fall"
            clock = f"{clock_name(links['CLK'][0])} {edge}"
            for bit in links["Q"]:
                for net_name in nets.get(bit, []):
                    table[(name, net_name)].add(clock)
    return table


# ---------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------

def interface(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def changed_modules(gold, gate, top):
    changed = set()
    for name in gold["modules"].keys() | gate["modules"].keys():
        if name not in gold["modules"] or name not in gate["modules"]:
            changed.add(name)
        elif interface(gold["modules"][name]) != interface(gate["modules"][name]):
            changed.add(name)
    if top in changed:
        raise CheckError(f"the ports of {top} differ between the designs")
    for design in (gold, gate):
        for name in changed & design["modules"].keys():
            if is_blackbox(design["modules"][name]):
                raise CheckError(f"black box {name} differs between the designs")
    return sorted(changed)


def mark_kept(design, changed):
    for name, module in design["modules"].items():
        attributes = module.setdefault("attributes", {})
        if name in changed:
            attributes.pop("keep_hierarchy", None)
        elif not is_blackbox(module):
            attributes["keep_hierarchy"] = "00000000000000000000000000000001"


# ---------------------------------------------------------------
# Commands
# ---------------------------------------------------------------

def command_interfaces(arguments):
    designs = []
    for path in (arguments.gold, arguments.gate):
        with open(path) as handle:
            designs.append(json.load(handle))
    changed = changed_modules(*designs, arguments.top)
    for design, path in zip(designs, (arguments.gold_out, arguments.gate_out)):
        mark_kept(design, changed)
        with open(path, "w") as handle:
            json.dump(design, handle)
    if changed:
        print(f"interfaces: {len(changed)} modules change their ports and are flattened into their parents:")
        for name in changed:
            print(f"interfaces:   {name}")
    else:
        print("interfaces: every module keeps its ports")


def command_model(arguments):
    with open(arguments.input) as handle:
        design = json.load(handle)
    if arguments.top not in design["modules"]:
        raise CheckError(f"{arguments.input} has no module {arguments.top}")

    uses = collections.Counter(cell["type"] for module in design["modules"].values()
                               for cell in module["cells"].values())
    for name, module in design["modules"].items():
        if name != arguments.top and not is_blackbox(module) and uses[name] != 1:
            raise CheckError(f"module {name} has {uses[name]} instances, one expected")

    zeros = hold_inputs(design, arguments.top, arguments.hold)
    totals, reach, gated = model_gates(design, zeros)
    hidden = hide_logic_nets(design, gated)
    with open(arguments.output, "w") as handle:
        json.dump(design, handle)

    held = ", ".join(arguments.hold)
    sources = ", ".join(f"{key} {reach[key]}" for key in sorted(reach)) or "none"
    print(f"{arguments.label}: {totals['gates']} gates in {totals['modules']} modules, "
          f"{totals['registers']} registers ({totals['bits']} bits) moved to the gate clock; "
          f"{held} held at 0; test_enable from: {sources}; {hidden} logic nets left unmatched")


def command_clocks(arguments):
    tables = []
    for path in (arguments.gold, arguments.gate):
        with open(path) as handle:
            tables.append(clock_table(json.load(handle)))
    gold, gate = tables
    moved = sorted(key for key in gold.keys() & gate.keys() if gold[key] != gate[key])
    for module, net_name in moved[:10]:
        print(f"clocks: {module} {net_name}: release {', '.join(sorted(gold[(module, net_name)]))}, "
              f"new {', '.join(sorted(gate[(module, net_name)]))}")
    if moved:
        raise CheckError(f"{len(moved)} registers change clock or edge, first {moved[0][1]} in {moved[0][0]}")
    print(f"clocks: the {len(gold.keys() & gate.keys())} registers of both designs keep their clock and edge")


def command_modules(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    with open(arguments.partitions) as handle:
        proved = {line.split()[0] for line in handle if line.strip()}
    paths = sorted(name.split("$", 1)[-1] for name, module in design["modules"].items() if not is_blackbox(module))
    idle = [path for path in paths if path not in proved]
    print(f"modules: {len(paths) - len(idle)} of {len(paths)} modules have partitions")
    if idle:
        print(f"modules: no logic of their own: {', '.join(idle)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    model = commands.add_parser("model")
    model.add_argument("input")
    model.add_argument("output")
    model.add_argument("--top", required=True)
    model.add_argument("--hold", action="append", default=[])
    model.add_argument("--label", default="model")

    clocks = commands.add_parser("clocks")
    clocks.add_argument("gold")
    clocks.add_argument("gate")

    modules = commands.add_parser("modules")
    modules.add_argument("design")
    modules.add_argument("partitions")

    interfaces = commands.add_parser("interfaces")
    interfaces.add_argument("gold")
    interfaces.add_argument("gate")
    interfaces.add_argument("gold_out")
    interfaces.add_argument("gate_out")
    interfaces.add_argument("--top", required=True)

    arguments = parser.parse_args()
    try:
        commands = {"model": command_model, "clocks": command_clocks, "interfaces": command_interfaces,
                    "modules": command_modules}
        commands[arguments.command](arguments)
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
