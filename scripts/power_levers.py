# ---------------------------------------------------------------
# power_levers.py: clock gating and idle registers against power
# ---------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

parser = argparse.ArgumentParser(prog="power_levers.py")
parser.add_argument("--walk", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

ENABLED = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
ENABLE_BANDS = [("0 to 0.1", 0.1), ("0.1 to 1", 1), ("1 to 10", 10), ("10 to 50", 50), ("50 to 90", 90),
                ("90 and over", None)]
TOGGLE_BANDS = [("never", 0.0), ("under 0.001", 0.001), ("0.001 to 0.01", 0.01), ("0.01 to 0.1", 0.1),
                ("0.1 and over", None)]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]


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
for number, line in enumerate(lines_of(args.walk)[1:], 2):
    fields = line.split("\t")
    if len(fields) != 7:
        fail(f"{args.walk} line {number} has {len(fields)} fields, not 7")
    clock, instance, cell, pin, gate, depth, role = fields
    walk.append((clock, plain(instance), cell, pin, plain(gate), role))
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

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as stream:
    stream.write("\n".join(report) + "\n")
print(f"power_levers: {len(walk)} clock sinks, {len(gates)} clock gates, {len(macros)} macros; report in {args.out}")
