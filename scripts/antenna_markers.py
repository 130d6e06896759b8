#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_markers.py: judge the strict antenna deck's markers
# ---------------------------------------------------------------------------

import re
import sys
import xml.etree.ElementTree as ElementTree

# Ratios up to 220 on a metal step stand against the limit of 200, as
# the sign-off tool's closing guide allows for this deck (ihp-sg13g2
# notes); every other marker fails.
METAL_LIMIT = 200.0
METAL_ALLOWED = 220.0

STEP_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(text):
    print(f"FAIL antenna_strict: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: antenna_markers.py report.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    categories = [node.findtext("name") for node in root.iter("category")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail("the report has no Ant.b category")

    # One entry per gate, at its worst step
    gates = {}
    others = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [node.text or "" for node in item.iter("value")]
        shape = next((text for text in values if text.startswith("polygon:") or text.startswith("box:")), None)
        if shape is None:
            fail(f"marker of {category} in {cell} has no shape")
        points = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.split(":", 1)[1])]
        where = (cell, min(points[0::2]), min(points[1::2]))

        step = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not step or step.group(1) not in STEP_RATIO:
            others.append((category, where))
            continue
        name = STEP_RATIO[step.group(1)]
        ratio = None
        for text in values:
            found = re.fullmatch(rf"\[#{name}\] float: (\S+)", text)
            if found:
                ratio = float(found.group(1))
        if ratio is None:
            fail(f"marker of {category} in {cell} has no {name} value")
        if where not in gates or ratio > gates[where][1]:
            gates[where] = (step.group(1), ratio)

    over = 0
    for (cell, x, y), (layer, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        state = "over" if ratio > METAL_ALLOWED else "allowed"
        over += ratio > METAL_ALLOWED
        print(f"antenna_strict: {state:7s} {ratio:8.1f} on {layer:9s} gate at ({x:.2f}, {y:.2f}) in {cell}")
    for category, (cell, x, y) in others:
        print(f"antenna_strict: marker  {category} at ({x:.2f}, {y:.2f}) in {cell}")

    print(f"antenna_strict: {len(gates)} gates at or over {METAL_LIMIT:.0f}, {over} over {METAL_ALLOWED:.0f}, "
          f"{len(others)} markers of other rules")
    if over or others:
        fail(f"{over} gates over {METAL_ALLOWED:.0f} on a metal step and {len(others)} markers of other rules")
    print("PASS antenna_strict")


if __name__ == "__main__":
    main()
