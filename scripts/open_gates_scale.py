# ---------------------------------------------------------------------------
# open_gates_scale.py: the sign-off run's drop, scaled to another draw by
# the project's own model
# ---------------------------------------------------------------------------
#
# usage: python3 scripts/open_gates_scale.py --signoff DIR --model-signoff DIR
#            --model-open DIR [--nets VDD VSS]
#
# scripts/open_gates_drop.tcl solves the grid twice with the same model:
# with the sign-off run's instance powers (--model-signoff) and with every
# clock gate open (--model-open). The model's own drop is not the sign-off
# one, so its ratio of the two solutions, node by node, scales the sign-off
# run's own voltage file (--signoff, the run's ir/ folder). The static grid
# is linear, so the ratio carries the change of the current's
# distribution, not only its total. Every row of the three files must name
# the same node in the same order; a row that differs fails. The grid
# currents are not scaled: a ratio taken resistor by resistor is unbounded
# where the model's current is near zero.
import argparse
import os
import sys

SUPPLY_V = 1.2

parser = argparse.ArgumentParser(prog="open_gates_scale.py")
parser.add_argument("--signoff", required=True)
parser.add_argument("--model-signoff", required=True)
parser.add_argument("--model-open", required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()


def fail(text):
    print(f"FAIL open_gates_scale: {text}")
    sys.exit(1)


def rows_of(path, columns):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 2:
        fail(f"{path} holds no row")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != columns:
            fail(f"{path} line {number} has {len(fields)} fields, not {columns}")
        try:
            rows.append((tuple(fields[:-1]), float(fields[-1])))
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line[:80]}")
    return lines[0], rows


def ratio(model_open, model_signoff, signoff):
    # Where the model's own solution is zero, the increase is added as it is
    if model_signoff == 0:
        return signoff + model_open
    return signoff * model_open / model_signoff


for net in args.nets:
    files = [os.path.join(folder, f"{net}.voltage.csv")
             for folder in (args.signoff, args.model_signoff, args.model_open)]
    tables = [rows_of(path, 6)[1] for path in files]
    if len({len(table) for table in tables}) != 1:
        fail(f"{net}: voltage files hold {', '.join(str(len(table)) for table in tables)} rows")
    worst = {"sign-off run": 0.0, "model, sign-off power": 0.0, "model, gates open": 0.0, "scaled": 0.0}
    for (key, signoff), (key_a, model_signoff), (key_b, model_open) in zip(*tables):
        if key != key_a or key != key_b:
            fail(f"{net}: voltage rows differ: {key} {key_a} {key_b}")
        drops = [value if net == "VSS" else SUPPLY_V - value for value in (signoff, model_signoff, model_open)]
        scaled = ratio(drops[2], drops[1], drops[0])
        for name, value in zip(worst, drops + [scaled]):
            worst[name] = max(worst[name], value)
    for name, value in worst.items():
        print(f"open_gates_scale: {net} worst drop, {name:22s} {value * 1e3:7.3f} mV  {100 * value / SUPPLY_V:.4f}%")
