# ---------------------------------------------------------------
# power_levers.py: clock gating and idle registers against power
# ---------------------------------------------------------------

import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser(prog="power_levers.py")
parser.add_argument("--walk", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--cones", required=True)
parser.add_argument("--parasitics", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--open-draw", help="per-instance power with every gate open (p95, with logic), TSV")
args = parser.parse_args()

ENABLED = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
ENABLE_BANDS = [("0 to 0.1", 0.1), ("0.1 to 1", 1), ("1 to 10", 10), ("10 to 50", 50), ("50 to 90", 90),
                ("90 and over", None)]
TOGGLE_BANDS = [("never", 0.0), ("under 0.001", 0.001), ("0.001 to 0.01", 0.01), ("0.01 to 0.1", 0.1),
                ("0.1 and over", None)]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
KINDS = ["trunk", "tap", "gate", "gate subtree", "upper", "leaf", "dummy load"]
SHOWN_BANKS = 60
SUPPLY_V = 1.2
PERCENTILE = 95
LOW_DUTY = 0.1


def fail(text):
    print(f"FAIL power_levers: {text}")
    sys.exit(1)


def lines_of(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        return stream.read().splitlines()


def plain(name):
    return name.replace("\\", "")


def band_of(bands, rate):
    for label, high in bands:
        if high is None or rate < high or rate == high == 0:
            return label


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"-?[0-9.]*", row[column]) for row in cells[1:]) for column in range(len(header))]
    text = []
    for row in cells:
        text.append("  ".join(value.rjust(width) if right else value.ljust(width)
                              for value, width, right in zip(row, widths, numeric)).rstrip())
    text.insert(1, "  ".join("-" * width for width in widths))
    return text


def title(text):
    return ["-" * 64, text, "-" * 64, ""]


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

walk = []
depth_of = {}
for number, line in enumerate(lines_of(args.walk)[1:], 2):
    fields = line.split("\t")
    if len(fields) != 7:
        fail(f"{args.walk} line {number} has {len(fields)} fields, not 7")
    clock, instance, cell, pin, gate, depth, role = fields
    if depth != "-" and not depth.isdigit():
        fail(f"{args.walk} line {number} has depth {depth}")
    walk.append((clock, plain(instance), cell, pin, plain(gate), role))
    depth_of.setdefault(plain(instance), depth)
if not walk:
    fail(f"{args.walk} holds no clock sinks")

# Every line up to the setter loop must be one activity, so that a
# cut or garbled file fails instead of dropping pins.
activity = {}
setter = False
for number, line in enumerate(lines_of(args.activity), 1):
    if line.startswith("foreach "):
        setter = True
        break
    found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
    try:
        activity[plain(found[1])] = (float(found[2]), float(found[3]))
    except (TypeError, ValueError):
        fail(f"{args.activity} line {number} cannot be read: {line[:80]}")
if not setter:
    fail(f"{args.activity} ends without its setter loop, so it is cut short")

power = {}
instances_path = os.path.join(args.power, "instances.tsv")
for number, line in enumerate(lines_of(instances_path)[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 6:
            raise ValueError
        power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    except ValueError:
        fail(f"{instances_path} line {number} cannot be read: {line[:80]}")

clocks_path = os.path.join(args.power, "clocks.log")
group_of = {}
for line in lines_of(clocks_path):
    found = re.fullmatch(r"GROUP (\w+) (\S+)", line)
    if found:
        group_of[found[2]] = found[1]
if not group_of:
    fail(f"{clocks_path} lists no power groups")

report_path = os.path.join(os.path.dirname(os.path.normpath(args.power)), "report.json")
if not os.path.isfile(report_path):
    fail(f"missing {report_path}")
with open(report_path) as stream:
    try:
        check = json.load(stream)["checks"]["power"]
        figures = {name: figure["value"] for name, figure in check["figures"].items()}
    except (ValueError, KeyError, TypeError, AttributeError):
        figures = {}
if not isinstance(figures.get("power_mw"), (int, float)):
    fail(f"{report_path} has no power figures (checks.power.figures)")

clock_nets = {}
for number, line in enumerate(lines_of(args.nets)[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 7:
            raise ValueError
        instance, net, loads, clock_cell_loads, clock_pin_loads, pin_ff, wire_ff = fields
        clock_nets[plain(instance)] = (plain(net), int(loads), int(clock_cell_loads), int(clock_pin_loads),
                                       float(pin_ff) + float(wire_ff))
    except ValueError:
        fail(f"{args.nets} line {number} cannot be read: {line[:80]}")
if not os.path.isfile(args.parasitics):
    fail(f"missing {args.parasitics}")

# One row per net in front of an enable flip-flop's D pin, the D net first
cones = collections.defaultdict(dict)
for number, line in enumerate(lines_of(args.cones)[1:], 2):
    fields = line.split("\t")
    try:
        if len(fields) != 7 or fields[3] not in ("gate", "input", "state"):
            raise ValueError
        register, net, level, kind, driver, function, inputs = fields
        if kind == "gate" and not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", function):
            raise ValueError
        pins = dict(pair.split("=", 1) for pair in inputs.split()) if kind == "gate" else {}
        cones[plain(register)][plain(net)] = (int(level), kind, plain(driver), function,
                                              {pin: plain(source) for pin, source in pins.items()})
    except ValueError:
        fail(f"{args.cones} line {number} cannot be read: {line[:80]}")
if not cones:
    fail(f"{args.cones} holds no enable flip-flops")

missing = sorted({instance for _, instance, *_ in walk if instance not in power})
if missing:
    fail(f"{len(missing)} instances of the walk are missing from {instances_path}, first: {missing[0]}")


def rate_of(pin):
    if pin not in activity:
        fail(f"no activity for {pin}")
    return activity[pin][0]


def total(names):
    return sum(power[name][4] for name in names)


# ---------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------

clock_cells = {}
registers = {}
macros = {}
logic = set()
for clock, instance, cell, pin, gate, role in walk:
    if role in ("buffer", "inverter", "gate"):
        clock_cells.setdefault(instance, (role, cell, clock))
    elif role == "register":
        registers.setdefault(instance, (clock, gate))
    elif role == "macro":
        macros.setdefault(instance, (cell, set()))[1].add(clock)
    elif role == "logic":
        logic.add(instance)

clock_names = sorted({clock for clock, *_ in walk if clock != "-"}, key=lambda name: (name != "pix_clk", name))
clock_rate = {clock: rate_of(clock) for clock in clock_names}

# The sign-off run puts macros in their own group, whatever the log says
for instance in macros:
    group_of[instance] = "macro"

report = [f"Power levers of {os.path.dirname(os.path.normpath(args.power))}", ""]

# ---------------------------------------------------------------
# Groups
# ---------------------------------------------------------------

report += title("1. Power by group")
report.append(f"The sign-off run records {figures['power_mw']:.3f} mW (power check: {check.get('status', 'unknown')}).")
report.append("The last column adds up the instance table by the groups of clocks.log.")
report.append("")
summed = collections.Counter()
for name, values in power.items():
    summed[group_of.get(name, "combinational")] += values[4]
rows = []
for group in GROUPS:
    value = figures.get(f"{group}_power_mw")
    rows.append([group, "-" if value is None else f"{value:.3f}",
                 "-" if value is None else f"{100 * value / figures['power_mw']:.1f}", mw(summed[group])])
rows.append(["total", f"{figures['power_mw']:.3f}", "100.0", mw(sum(summed.values()))])
report += table(["group", "mW", "%", "instances mW"], rows)
report.append("")
rows = []
for column, kind in enumerate(("internal", "switching", "leakage"), 1):
    value = figures.get(f"{kind}_power_mw")
    rows.append([kind, "-" if value is None else f"{value:.3f}", mw(sum(values[column] for values in power.values()))])
report += table(["kind", "mW", "instances mW"], rows)

# ---------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------

report += [""] + title("2. Clock network cells")
by_master = collections.defaultdict(list)
for instance, (role, cell, clock) in clock_cells.items():
    by_master[(role, cell)].append(instance)
rows = []
for (role, cell), names in sorted(by_master.items()):
    rows.append([cell, role, len(names), mw(sum(power[name][1] for name in names)),
                 mw(sum(power[name][2] for name in names)), mw(total(names)),
                 f"{100 * total(names) * 1e3 / figures['clock_power_mw']:.1f}" if figures.get("clock_power_mw") else "-"])
buffers = [name for name, (role, _, _) in clock_cells.items() if role == "buffer"]
rows.append(["all", "", len(clock_cells), mw(sum(power[name][1] for name in clock_cells)),
             mw(sum(power[name][2] for name in clock_cells)), mw(total(clock_cells)),
             f"{100 * total(clock_cells) * 1e3 / figures['clock_power_mw']:.1f}" if figures.get("clock_power_mw") else "-"])
report.append("The share is of the sign-off clock group.")
report.append("")
report += table(["master", "role", "cells", "internal mW", "switching mW", "total mW", "share %"], rows)
report.append("")
report.append(f"Clock buffers: {len(buffers)} cells, {mw(total(buffers))} mW.")
report.append(f"Logic inputs on a clock net, not walked further: {len(logic)}.")

# ---------------------------------------------------------------
# Registers
# ---------------------------------------------------------------

report += [""] + title("3. Registers on ungated and gated clocks")
rows = []
for clock in clock_names:
    for kind in ("ungated", "gated"):
        names = [name for name, (on, gate) in registers.items() if on == clock and (gate == "-") == (kind == "ungated")]
        gates = {registers[name][1] for name in names} - {"-"}
        rows.append([clock, kind, len(gates) if kind == "gated" else "-", len(names), mw(total(names)),
                     f"{total(names) / len(names) * 1e6:.2f}" if names else "-"])
rows.append(["all", "", "", len(registers), mw(total(registers)), f"{total(registers) / len(registers) * 1e6:.2f}"])
report += table(["clock", "clocking", "gates", "registers", "mW", "uW each"], rows)

# ---------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------

report += [""] + title("4. Clock gates")
gated = collections.defaultdict(list)
for name, (clock, gate) in registers.items():
    if gate != "-":
        gated[gate].append(name)
gates = []
for instance, (role, cell, clock) in clock_cells.items():
    if role == "gate":
        enable = rate_of(f"{instance}.GCLK") / clock_rate[clock]
        gates.append((clock, instance, enable, gated.get(instance, [])))
report.append("The enable rate is the gated clock's activity over its clock port's.")
report.append("")
rows = []
for clock in clock_names:
    for label, _ in ENABLE_BANDS:
        chosen = [gate for gate in gates if gate[0] == clock and band_of(ENABLE_BANDS, 100 * gate[2]) == label]
        names = [name for gate in chosen for name in gate[3]]
        rows.append([clock, label, len(chosen), len(names), mw(total(names))])
report += table(["clock", "enable %", "gates", "registers", "registers mW"], rows)
report.append("")
gates.sort(key=lambda gate: (clock_names.index(gate[0]), -total(gate[3]), gate[1]))
rows = [[instance, clock, f"{100 * enable:.2f}", len(names), mw(total(names)), f"{power[instance][4] * 1e6:.2f}"]
        for clock, instance, enable, names in gates]
report += table(["gate", "clock", "enable %", "registers", "registers mW", "gate uW"], rows)

# ---------------------------------------------------------------
# Ungated registers
# ---------------------------------------------------------------

report += [""] + title("5. Ungated registers by Q toggle rate")
report.append("The rate counts Q transitions per clock cycle. A register counts as enabled")
report.append("when synthesis named it after an enable flip-flop ($_DFFE_, $_SDFFE_, $_SDFFCE_).")
report.append("")
rows = []
for clock in clock_names:
    cycles = clock_rate[clock] / 2
    ungated = sorted(name for name, (on, gate) in registers.items() if on == clock and gate == "-")
    toggles = {}
    for name in ungated:
        outputs = [f"{name}.{pin}" for pin in ("Q", "Q_N") if f"{name}.{pin}" in activity]
        if not outputs:
            fail(f"no activity for {name}.Q")
        toggles[name] = activity[outputs[0]][0] / cycles
    for label, _ in TOGGLE_BANDS:
        names = [name for name in ungated if band_of(TOGGLE_BANDS, toggles[name]) == label]
        enabled = [name for name in names if ENABLED.search(name)]
        rows.append([clock, label, len(names), mw(total(names)), len(enabled), mw(total(enabled))])
    idle = [name for name in ungated if toggles[name] < 0.001]
    enabled = [name for name in idle if ENABLED.search(name)]
    rows.append([clock, "idle, under 0.001", len(idle), mw(total(idle)), len(enabled), mw(total(enabled))])
    enabled = [name for name in ungated if ENABLED.search(name)]
    rows.append([clock, "all", len(ungated), mw(total(ungated)), len(enabled), mw(total(enabled))])
report += table(["clock", "toggles per cycle", "registers", "mW", "enabled", "enabled mW"], rows)

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

report += [""] + title("6. Macros")
by_master = collections.defaultdict(list)
for instance, (cell, clocks) in macros.items():
    by_master[cell].append(instance)
rows = [[cell, len(names), mw(sum(power[name][1] for name in names)), mw(sum(power[name][2] for name in names)),
         mw(sum(power[name][3] for name in names)), mw(total(names))] for cell, names in sorted(by_master.items())]
rows.append(["all", len(macros), "", "", "", mw(total(macros))])
report += table(["master", "macros", "internal mW", "switching mW", "leakage mW", "total mW"], rows)
report.append("")
rows = [[instance, macros[instance][0], ",".join(sorted(macros[instance][1])), mw(power[instance][4])] for instance in sorted(macros)]
report += table(["macro", "master", "clock", "mW"], rows)

# ---------------------------------------------------------------
# Register banks
# ---------------------------------------------------------------


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def bank_of(name):
    bank = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    bank = re.sub(r"\[[0-9]+\]", "[]", bank)
    return re.sub(r"_reg(?=(\[\])*$)", "", bank)


def toggles_of(name):
    outputs = [f"{name}.{pin}" for pin in ("Q", "Q_N") if f"{name}.{pin}" in activity]
    if not outputs:
        fail(f"no activity for {name}.Q")
    return activity[outputs[0]][0] / (clock_rate[registers[name][0]] / 2)


# Truth tables run over the cone's inputs, one bit per input pattern
compiled = {}


def evaluate(function, values, mask):
    if function not in compiled:
        text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda found: f"values[{found[0]!r}]", function)
        text = re.sub(r"\b1\b", "mask", text.replace("!", "~").replace("*", "&").replace("+", "|"))
        try:
            compiled[function] = compile(text, function, "eval")
        except SyntaxError:
            fail(f"{args.cones} has a function that cannot be read: {function}")
    try:
        return eval(compiled[function], {"values": values, "mask": mask}) & mask
    except KeyError as error:
        fail(f"{args.cones} has a function on a pin without a net: {function} ({error})")


# The enable is the net that at one level makes D equal Q, does not
# depend on Q, and covers the holding patterns of every other such net.
# The cone's inputs count as free, so the net also holds the register in
# the design, where some patterns never occur.
def enable_of(register):
    cone = cones.get(register)
    if cone is None:
        fail(f"no D-side logic for enable flip-flop {register} in {args.cones}")
    leaves = [net for net, (_, kind, *_) in cone.items() if kind != "gate"]
    state = [net for net in leaves if cone[net][1] == "state"]
    if not state:
        return None
    if len(leaves) > 16:
        fail(f"{args.cones}: {register} has {len(leaves)} cone inputs, over 16")
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    table = {}
    for index, net in enumerate(leaves):
        table[net] = sum(1 << pattern for pattern in range(width) if pattern >> index & 1)

    def value(net):
        if net not in table:
            if net not in cone:
                fail(f"{args.cones}: {register} uses net {net} without a row")
            _, _, _, function, inputs = cone[net]
            table[net] = evaluate(function, {pin: value(source) for pin, source in inputs.items()}, mask)
        return table[net]

    data = next(iter(cone))
    q = table[state[0]]
    shift = 1 << leaves.index(state[0])
    loads = value(data) ^ q
    if not loads:
        return None
    candidates = []
    for net, (level, kind, *_) in cone.items():
        if net == data or kind == "state":
            continue
        truth = value(net)
        if (truth & q) >> shift != truth & ~q & mask:
            continue
        for hold_level in (0, 1):
            hold = truth if hold_level else ~truth & mask
            if not hold & loads and ~hold & mask & loads:
                candidates.append((bin(hold).count("1"), -level, net, hold_level, hold))
    if not candidates:
        return None
    widest = max(candidates)
    if any(hold & ~widest[4] for *_, hold in candidates):
        return None
    net, hold_level = widest[2], widest[3]
    while cone[net][1] == "gate" and cone[net][3] == "!A":
        net, hold_level = cone[net][4]["A"], 1 - hold_level
    driver = cone[net][2]
    if driver not in activity:
        fail(f"no activity for {driver}, the driver of enable {net}")
    high = activity[driver][1]
    return net, driver, hold_level, 1 - high if hold_level else high


ungated = sorted(name for name, (clock, gate) in registers.items() if gate == "-")
gated_each = {}
for clock in clock_names:
    names = [name for name, (on, gate) in registers.items() if on == clock and gate != "-"]
    gated_each[clock] = total(names) / len(names) if names else 0.0
toggles = {name: toggles_of(name) for name in ungated}
enables = {name: enable_of(name) for name in ungated if ENABLED.search(name)}


def saving(names):
    return sum(power[name][4] - gated_each[registers[name][0]] for name in names)


# ---------------------------------------------------------------
# Ungated banks
# ---------------------------------------------------------------

report += [""] + title("7. Ungated registers by unit and bank")
report.append("A bank is one register name with its bit and array indices collapsed and")
report.append("the Yosys type removed. Idle registers toggle Q under 0.001 times a cycle.")
report.append("The saving is the power of the bank less its registers at the gated figure")
report.append("of section 3 for their clock (" + ", ".join(f"{gated_each[clock] * 1e6:.2f} uW on {clock}"
                                                         for clock in clock_names) + ").")
report.append("It is an upper bound, since those registers sit mostly behind closed gates,")
report.append("and a bank whose enable is often at its loading level saves less.")
report.append("")
cone_depth = max(level for cone in cones.values() for level, *_ in cone.values())
cone_width = max(sum(1 for _, kind, *_ in cone.values() if kind != "gate") for cone in cones.values())
report.append("Enable flip-flops are the registers that synthesis named after one. Their")
report.append("enable net is looked for in the final database, in the logic in front of the")
report.append(f"D pin ({cone_depth} gates deep at most and {cone_width} inputs, buffers not counted): the one")
report.append("net that at one level makes D equal Q, does not depend on Q, and holds the")
report.append("register in every pattern that any other net of the logic holds it in. An")
report.append("inverted net is named by its input. Where the hold needs two nets at once, or")
report.append("the logic is larger, no net is given, and only the count of enable flip-flops")
report.append("stands (found column). The enable % is the static probability, from the")
report.append("activity file, of the net at its loading level, averaged over the bank's")
report.append("found registers.")
report.append("")
by_unit = collections.defaultdict(list)
for name in ungated:
    by_unit[unit_of(name)].append(name)
rows = []
for unit, names in sorted(by_unit.items(), key=lambda item: -saving(item[1])):
    idle = [name for name in names if toggles[name] < 0.001]
    enabled = [name for name in names if name in enables]
    rows.append([unit, len(names), mw(total(names)), len(idle), mw(total(idle)), len(enabled),
                 sum(1 for name in enabled if enables[name]), mw(saving(names))])
idle = [name for name in ungated if toggles[name] < 0.001]
rows.append(["all", len(ungated), mw(total(ungated)), len(idle), mw(total(idle)), len(enables),
             sum(1 for found in enables.values() if found), mw(saving(ungated))])
report += table(["unit", "registers", "mW", "idle", "idle mW", "enabled", "found", "saved mW"], rows)
report.append("")

by_bank = collections.defaultdict(list)
for name in ungated:
    by_bank[bank_of(name)].append(name)
banks = sorted(by_bank.items(), key=lambda item: (-saving(item[1]), item[0]))
rows = []
for bank, names in banks[:SHOWN_BANKS]:
    idle = [name for name in names if toggles[name] < 0.001]
    enabled = [name for name in names if name in enables]
    found = [enables[name] for name in enabled if enables[name]]
    nets = sorted({enable[0] for enable in found})
    rows.append([bank, ",".join(sorted({registers[name][0] for name in names})), len(names), mw(total(names)),
                 len(idle), mw(total(idle)), len(enabled), len(found),
                 nets[0] if len(nets) == 1 else f"{len(nets)} nets" if nets else "-",
                 f"{100 * sum(enable[3] for enable in found) / len(found):.2f}" if found else "-",
                 mw(saving(names))])
idle = [name for name in ungated if toggles[name] < 0.001]
rows.append([f"all {len(banks)} banks", "", len(ungated), mw(total(ungated)), len(idle), mw(total(idle)),
             len(enables), sum(1 for found in enables.values() if found), "", "", mw(saving(ungated))])
report.append(f"The {min(SHOWN_BANKS, len(banks))} banks that save most, of {len(banks)}:")
report.append("")
report += table(["bank", "clock", "registers", "mW", "idle", "idle mW", "enabled", "found", "enable net",
                 "enable %", "saved mW"], rows)

# ---------------------------------------------------------------
# Constant registers
# ---------------------------------------------------------------

report += [""] + title("8. Registers that never change and have no enable")
report.append("These ungated registers do not toggle Q in the workload, and synthesis did")
report.append("not name them after an enable flip-flop. The cause is \"constant input\" when")
report.append("the D pin does not toggle either, and \"held by logic\" when D toggles but Q")
report.append("does not. The D rate is the mean of D toggles per cycle.")
report.append("")
groups = collections.defaultdict(list)
for name in ungated:
    if name in enables or toggles[name] > 0:
        continue
    data = f"{name}.D"
    if data not in activity:
        fail(f"no activity for {data}")
    cause = "constant input" if activity[data][0] == 0 else "held by logic"
    groups[(bank_of(name), cause)].append(name)


def q_level(names):
    levels = {activity[f"{name}.Q"][1] if f"{name}.Q" in activity else 1 - activity[f"{name}.Q_N"][1]
              for name in names}
    return "1" if levels == {1.0} else "0" if levels == {0.0} else "mixed"


def d_rate(names):
    return sum(activity[f"{name}.D"][0] / (clock_rate[registers[name][0]] / 2) for name in names) / len(names)


rows = [[bank, cause, len(names), mw(total(names)), q_level(names), f"{d_rate(names):.4f}"]
        for (bank, cause), names in sorted(groups.items(), key=lambda item: (-total(item[1]), item[0]))]
for cause in ("constant input", "held by logic"):
    names = [name for (_, reason), members in groups.items() if reason == cause for name in members]
    rows.append([f"all {cause}", "", len(names), mw(total(names)), "", ""])
report += table(["bank", "cause", "registers", "mW", "Q level", "D rate"], rows)

# ---------------------------------------------------------------
# Clock levels
# ---------------------------------------------------------------

report += [""] + title("9. Clock network by level")
report.append("The level is the depth from the clock port, 0 for the cells on the port's")
report.append("net. Upper buffers drive at least one buffer, gate or inverter, and leaf")
report.append("buffers drive register and macro clock pins only. Dummy loads are cells")
report.append("whose output drives nothing. Loads count every input pin on the output net.")
report.append("Net capacitance is Liberty pin capacitance plus extracted wire capacitance,")
report.append(f"read with read_spef from {args.parasitics}")
report.append("(typical corner) after read_db with the typical Liberty.")
report.append("")
missing = sorted(name for name in clock_cells if name not in clock_nets)
if missing:
    fail(f"{len(missing)} clock cells are missing from {args.nets}, first: {missing[0]}")


def kind_of(instance):
    role, cell, _ = clock_cells[instance]
    net, _, clock_cell_loads, clock_pin_loads, _ = clock_nets[instance]
    if role == "gate":
        return "gate"
    if re.match(r"clock_(register|macro)_tap", instance):
        return "tap"
    if cell == "sg13g2_buf_16" or re.match(r"clock_(trunk|macro)_", instance):
        return "trunk"
    if net == "-":
        return "dummy load"
    if gate_of[instance] != "-":
        return "gate subtree"
    if clock_cell_loads:
        return "upper"
    if clock_pin_loads:
        return "leaf"
    fail(f"clock cell {instance} drives neither clock cells nor clock pins")


gate_of = {}
for clock, instance, cell, pin, gate, role in walk:
    gate_of.setdefault(instance, gate)
levels = collections.defaultdict(list)
for instance, (role, cell, clock) in clock_cells.items():
    levels[(clock, int(depth_of[instance]), kind_of(instance), cell)].append(instance)
rows = []
for (clock, level, kind, cell), names in sorted(levels.items(), key=lambda item: (
        clock_names.index(item[0][0]), item[0][1], KINDS.index(item[0][2]), item[0][3])):
    loads = [clock_nets[name][1] for name in names]
    capacitance = [clock_nets[name][4] for name in names]
    rows.append([clock, level, kind, cell, len(names), f"{sum(loads) / len(loads):.1f}", max(loads),
                 f"{sum(capacitance) / len(capacitance):.1f}", f"{max(capacitance):.1f}", mw(total(names))])
rows.append(["all", "", "", "", len(clock_cells), "", "", "", "", mw(total(clock_cells))])
report += table(["clock", "level", "kind", "master", "cells", "loads mean", "loads max", "fF mean", "fF max", "mW"],
                rows)
report.append("")

report.append("Leaf drivers by net capacitance, in bands of 10 fF. Gate subtree leaves are")
report.append("the buffers below a clock gate that drive register and macro clock pins only.")
report.append("")
leaves = {"leaf": [], "gate subtree": []}
for (clock, level, kind, cell), names in levels.items():
    if kind in leaves:
        leaves[kind] += [name for name in names if clock_nets[name][2] == 0 and clock_nets[name][3] > 0]
every = leaves["leaf"] + leaves["gate subtree"]
top = int(max(clock_nets[name][4] for name in every) // 10) if every else 0
rows = []
counted = 0
for band in range(top + 1):
    chosen = [name for name in every if int(clock_nets[name][4] // 10) == band]
    counted += len(chosen)
    rows.append([f"{10 * band} to {10 * band + 10}", sum(1 for name in chosen if name in leaves["leaf"]),
                 sum(1 for name in chosen if name not in leaves["leaf"]), len(chosen),
                 f"{100 * counted / len(every):.1f}", sum(clock_nets[name][3] for name in chosen),
                 mw(total(chosen))])
rows.append(["all", len(leaves["leaf"]), len(leaves["gate subtree"]), len(every), "",
             sum(clock_nets[name][3] for name in every), mw(total(every))])
report += table(["fF", "leaf", "gate subtree", "drivers", "cumulative %", "clock pins", "mW"], rows)
report.append("")

# ---------------------------------------------------------------
# Every gate enabled
# ---------------------------------------------------------------

report += title("10. Draw with every gate enabled")


def wrapped(text):
    return textwrap.wrap(text, 78)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def branch_of(instance):
    net, _, clock_cell_loads, clock_pin_loads, _ = clock_nets[instance]
    if net == "-":
        return "dummy load"
    if clock_cell_loads:
        return "upper"
    if clock_pin_loads:
        return "leaf"
    fail(f"clock cell {instance} below gate {gate_of[instance]} drives neither clock cells nor clock pins")


# Banks
bank_cells = collections.defaultdict(list)
for instance, (role, cell, clock) in clock_cells.items():
    if role != "gate" and gate_of[instance] != "-":
        bank_cells[gate_of[instance]].append(instance)
gate_names = {instance for _, instance, _, _ in gates}
for gate in sorted(set(gated) | set(bank_cells)):
    if gate not in gate_names:
        fail(f"{len(gated.get(gate, []))} registers and {len(bank_cells.get(gate, []))} clock cells sit below "
             f"{gate}, which the walk does not list as a clock gate")
for clock, instance, _, names in gates:
    if not names:
        fail(f"clock gate {instance} on {clock} has no registers below it")
for _, instance, _, _, gate, role in walk:
    if role == "macro" and gate != "-":
        fail(f"macro {instance} sits below clock gate {gate}, which this bound does not cover")

# Reference figures, percentile and maximum
register_figure = {}
for clock in sorted({clock for clock, *_ in gates}):
    values = [power[name][4] for name, (on, gate) in registers.items() if on == clock and gate == "-"]
    if not values:
        fail(f"no ungated registers on {clock} to bound its gated registers by")
    register_figure[clock] = (percentile(values, PERCENTILE / 100), max(values), len(values))

tree_values = collections.defaultdict(list)
for instance, (role, cell, clock) in clock_cells.items():
    if gate_of[instance] == "-" and role != "gate" and kind_of(instance) in ("upper", "leaf", "dummy load"):
        tree_values[(clock, kind_of(instance), cell)].append(power[instance][4])
tree_figure = {key: (percentile(values, PERCENTILE / 100), max(values), len(values))
               for key, values in tree_values.items()}

gate_figure = collections.defaultdict(float)
for _, instance, _, _ in gates:
    cell = clock_cells[instance][1]
    gate_figure[cell] = max(gate_figure[cell], power[instance][4])

# A master that the ungated tree lacks takes the highest figure of the
# same role on its clock, which bounds it while it is no larger a cell.
substitutes = collections.Counter()


def cell_figure(instance):
    role, cell, clock = clock_cells[instance]
    if role == "gate":
        return gate_figure[cell], gate_figure[cell]
    branch = branch_of(instance)
    if (clock, branch, cell) in tree_figure:
        return tree_figure[(clock, branch, cell)][:2]
    others = [figure for (on, kind, _), figure in tree_figure.items() if on == clock and kind == branch]
    if not others:
        fail(f"no ungated {branch} cell on {clock} to bound {instance} ({cell}) by")
    substitutes[(clock, branch, cell)] += 1
    return max(figure[0] for figure in others), max(figure[1] for figure in others)


# Register toggles for the logic estimate
toggle_values = [toggles_of(name) for name, (_, gate) in registers.items() if gate == "-"]
toggle_figure = (percentile(toggle_values, PERCENTILE / 100), max(toggle_values))
toggles_now = sum(toggles_of(name) * clock_rate[registers[name][0]] / 2 for name in registers)
if toggles_now <= 0:
    fail("no register toggles in the workload to scale the combinational power by")
combinational_now = summed["combinational"]

banks_enabled = []
for clock, instance, enable, names in gates:
    cells = [instance] + bank_cells.get(instance, [])
    now = total(names) + total(cells)
    bound = [0.0, 0.0]
    added_toggles = [0.0, 0.0]
    for name in names:
        rate = toggles_of(name)
        for column in (0, 1):
            bound[column] += max(power[name][4], register_figure[clock][column])
            added_toggles[column] += max(0.0, toggle_figure[column] - rate) * clock_rate[clock] / 2
    for name in cells:
        figure = cell_figure(name)
        for column in (0, 1):
            bound[column] += max(power[name][4], figure[column])
    banks_enabled.append((instance, clock, enable, len(names), len(cells) - 1, now, bound, added_toggles))
banks_enabled.sort(key=lambda bank: (-(bank[6][0] - bank[5]), bank[0]))

report += wrapped("In the sign-off workload most clock gates stay closed. Ring loading, a restart after BIST or "
                  "another web can open them, so the draw with every gate open in every cycle is bounded here "
                  "bank by bank. A bank is one clock gate with its registers and the buffers and inverters of its "
                  "subtree. Its present power is the sum of those instances in the instance table. For the bound "
                  "each of them is put at a figure taken from cells of the same run whose clock runs in every "
                  "cycle, or at its own power where that is higher:")
report.append("")
report.append(f"- a register at the {PERCENTILE}th percentile (nearest rank) of the ungated registers")
report.append("  on its clock, because a register's clock pin dominates its power;")
report.append(f"- a subtree cell at the {PERCENTILE}th percentile of the ungated tree's cells of the same")
report.append("  clock, master and role (upper, leaf or dummy load, as in section 9);")
report.append("- the gate at the highest power that any gate of its master draws in the run.")
report.append("")
if substitutes:
    report += wrapped("The ungated tree has no cell of the same master and role for "
                      + ", ".join(f"{count} {cell} {branch} on {clock}"
                                  for (clock, branch, cell), count in sorted(substitutes.items()))
                      + ". Such a cell takes the highest figure of its role on its clock, which bounds it "
                      "while it is no larger a cell than those.")
    report.append("")
report.append("The reference figures are given below with their maximum, which the last")
report.append("rows of the block table use in place of the percentile.")
report.append("")
rows = []
for clock, (high, highest, count) in sorted(register_figure.items(), key=lambda item: clock_names.index(item[0])):
    rows.append([clock, "register", "all", count, f"{high * 1e6:.2f}", f"{highest * 1e6:.2f}"])
for (clock, branch, cell), (high, highest, count) in sorted(
        tree_figure.items(), key=lambda item: (clock_names.index(item[0][0]), KINDS.index(item[0][1]), item[0][2])):
    rows.append([clock, branch, cell, count, f"{high * 1e6:.2f}", f"{highest * 1e6:.2f}"])
for cell, highest in sorted(gate_figure.items()):
    rows.append(["all", "gate", cell, sum(1 for _, name, _, _ in gates if clock_cells[name][1] == cell),
                 f"{highest * 1e6:.2f}", f"{highest * 1e6:.2f}"])
report += table(["clock", "role", "master", "cells", f"p{PERCENTILE} uW", "max uW"], rows)
report.append("")

report.append(f"The banks by the increase at the {PERCENTILE}th percentile. Clock cells are the buffers")
report.append("and inverters below the gate, the gate not counted.")
report.append("")
low = [bank for bank in banks_enabled if bank[2] < LOW_DUTY]
rows = [[instance, clock, f"{100 * enable:.2f}", count, cells, mw(now), mw(bound[0]), mw(bound[0] - now)]
        for instance, clock, enable, count, cells, now, bound, _ in banks_enabled]
for label, chosen in ((f"all {len(banks_enabled)} gates", banks_enabled),
                      (f"{len(low)} gates under {100 * LOW_DUTY:.0f}%", low)):
    rows.append([label, "", "", sum(bank[3] for bank in chosen), sum(bank[4] for bank in chosen),
                 mw(sum(bank[5] for bank in chosen)), mw(sum(bank[6][0] for bank in chosen)),
                 mw(sum(bank[6][0] - bank[5] for bank in chosen))])
report += table(["gate", "clock", "enable %", "registers", "clock cells", "now mW", "bound mW", "increase mW"], rows)
report.append("")

report += wrapped("The bound leaves out the data switching of the combinational logic that the opened banks "
                  "feed. That is estimated on its own by scaling the combinational group "
                  f"({combinational_now * 1e3:.3f} mW in the instance table) by the register Q toggles per "
                  f"second, {toggles_now:.4g} over every register in the workload. Each register of an opened "
                  f"bank is raised to {toggle_figure[0]:.4f} toggles per cycle of its clock, the {PERCENTILE}th "
                  "percentile of the ungated registers of both clocks together, because the ring's ungated "
                  "registers hardly toggle in the workload. The maximum rows use the highest rate, "
                  f"{toggle_figure[1]:.4f}. This is a first-order estimate, not a bound, since the logic behind "
                  "a bank need not scale with the block's average.")
report.append("")
report += wrapped("The bound also leaves out glitches, since the activity comes from a run without cell "
                  f"delays, and macro accesses. The {len(macros)} macros are clocked from the ungated tree, so "
                  f"their clocking is already in the sign-off figure ({mw(total(macros))} mW for the macros), "
                  "but BIST or ring traffic changes their reads and writes. Registers, logic and macros outside "
                  "the banks stay at their workload activity. The supply current is the power over the typical "
                  f"supply of {SUPPLY_V:.2f} V.")
report.append("")

signoff_mw = figures["power_mw"]


def draw_row(label, chosen, column, logic):
    increase = sum(bank[6][column] - bank[5] for bank in chosen)
    if logic:
        increase += combinational_now * sum(bank[7][column] for bank in chosen) / toggles_now
    draw = signoff_mw + increase * 1e3
    return [label, len(chosen), f"{increase * 1e3:.3f}", f"{draw:.3f}", f"{draw / SUPPLY_V:.2f}"]


rows = [["sign-off workload", 0, "0.000", f"{signoff_mw:.3f}", f"{signoff_mw / SUPPLY_V:.2f}"]]
for figure, column in ((f"p{PERCENTILE}", 0), ("max", 1)):
    rows.append(draw_row(f"every gate, {figure}", banks_enabled, column, False))
    rows.append(draw_row(f"every gate, {figure}, with logic", banks_enabled, column, True))
    rows.append(draw_row(f"under {100 * LOW_DUTY:.0f}% enable, {figure}", low, column, False))
    rows.append(draw_row(f"under {100 * LOW_DUTY:.0f}% enable, {figure}, with logic", low, column, True))
report.append("The block's draw is the sign-off power plus the increase of the banks")
report.append("opened. The rows with logic add the combinational estimate above.")
report.append("")
report += table(["case", "gates opened", "increase mW", "draw mW", f"mA at {SUPPLY_V:.1f} V"], rows)
report.append("")

# Per-instance power of the case "every gate, p95, with logic", for the
# drop and EM at that draw (scripts/open_gates_drop.tcl): each instance of
# a bank at its bound figure, every combinational instance raised by the
# logic estimate's share, every other instance at its sign-off power.
if args.open_draw:
    opened = {}
    for clock, instance, enable, names in gates:
        for name in names:
            opened[name] = max(power[name][4], register_figure[clock][0])
        for name in [instance] + bank_cells.get(instance, []):
            opened[name] = max(power[name][4], cell_figure(name)[0])
    logic_factor = 1 + sum(bank[7][0] for bank in banks_enabled) / toggles_now
    draw_w = 0.0
    with open(args.open_draw, "w") as stream:
        stream.write("instance\ttotal_w\n")
        for name, values in sorted(power.items()):
            if name in opened:
                watts = opened[name]
            elif group_of.get(name, "combinational") == "combinational":
                watts = values[4] * logic_factor
            else:
                watts = values[4]
            draw_w += watts
            stream.write(f"{name}\t{watts!r}\n")
    expected = float(draw_row("", banks_enabled, 0, True)[3])
    table_w = sum(values[4] for values in power.values())
    # The instance table and the sign-off figure differ by rounding only;
    # the file must carry the draw row's increase on top of the table.
    if abs((draw_w - table_w) * 1e3 - (expected - signoff_mw)) > 0.01:
        fail(f"open-gate power file sums to {(draw_w - table_w) * 1e3:.3f} mW over the instance table, "
             f"the draw row to {expected - signoff_mw:.3f} mW")
    print(f"power_levers: open-gate power {draw_w * 1e3:.3f} mW over {len(power)} instances in {args.open_draw}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as stream:
    stream.write("\n".join(report) + "\n")
print(f"power_levers: {len(walk)} clock sinks, {len(gates)} clock gates, {len(macros)} macros; report in {args.out}")
