# ---------------------------------------------------------------
# taps.py: supply taps of a sign-off configuration
# ---------------------------------------------------------------

# python3 flow/handoff/taps.py signoff/NAME.toml prints NET LAYER X Y for
# each entry of [power] sources, in the file or the files it includes.

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found.update(sources(name))
    return found


taps = sources(sys.argv[1])
if not taps:
    sys.exit(f"taps: {sys.argv[1]} gives no [power] sources")
print(" ".join(f"{net} {layer} {x} {y}" for net, points in taps.items() for layer, x, y in points))
