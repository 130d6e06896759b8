# ---------------------------------------------------------------------------
# trace_chains.py: scan chains and clock domains from a netlist
# ---------------------------------------------------------------------------
#
# usage: trace_chains.py NETLIST.v LENGTHS_FILE MODELS.v...
#
# The models give each cell's pin directions and tell flip-flops (an
# always block on a clock edge) from gates. LENGTHS_FILE receives one
# line "chain length" per chain for the testbench.

import re
import sys

CHAINS     = 8
RING_CHAIN = 7
BALANCE    = 0.10
PASSING    = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTING  = re.compile(r"^sg13g2_inv")
SCAN_GATE  = re.compile(r"^sg13g2_and2_")
TEST_PORT  = "test_mode"
CLOCK_GATE = {"sg13g2_slgcp_1": ("CLK", "GCLK")}

problems = []


def problem(text):
    problems.append(text)
    print(f"scan: {text}")


# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

# directions[cell][pin] = "input" | "output"; flops holds the sequential cells
directions = {}
flops = set()
for path in sys.argv[3:]:
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
        pins = directions.setdefault(name, {})
        for kind, _, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = kind
        if re.search(r"always\s*@\s*\(\s*(posedge|negedge)", body):
            flops.add(name)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# An expression is a net, a bit, a constant or a concatenation; escaped
# names end at white space and keep their backslash.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")


def nets_of(expression):
    return [token for token in TOKEN.findall(expression) if token not in "{},"]


def connections(text):
    pins = {}
    position = 0
    while True:
        start = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not start:
            return pins
        depth, index = 1, start.end()
        while depth:
            if text[index] == "\\":
                while not text[index].isspace():
                    index += 1
            elif text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        pins[start.group(1)] = [re.sub(r"\s+", "", net) for net in nets_of(text[start.end():index - 1])]
        position = index


netlist = sys.argv[1]
with open(netlist) as stream:
    source = stream.read()
top = re.search(r"^\s*module\s+(\w+)", source, re.M)
if not top:
    print(f"FAIL scan: no module in {netlist}")
    sys.exit(1)

ports = {}
instances = {}
statement = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
body = source[top.end():source.find("endmodule", top.end())]
for text in re.split(r";(?=\s)", body.split(");", 1)[1]):
    words = text.split(None, 1)
    if not words:
        continue
    if words[0] in ("input", "output", "inout"):
        found = re.match(r"\s*(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", text, re.S)
        kind, high, low, names = found.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
        continue
    if words[0] in ("wire", "assign", "supply0", "supply1"):
        if words[0] == "assign":
            problem(f"assign statements are not traced: {text.strip()[:60]}")
        continue
    found = statement.match(text)
    if not found:
        print(f"FAIL scan: cannot read the statement '{text.strip()[:80]}' in {netlist}")
        sys.exit(1)
    cell, name, pins = found.groups()
    if cell not in directions:
        print(f"FAIL scan: cell {cell} of {name} has no model")
        sys.exit(1)
    instances[name] = (cell, connections(pins))

# driver of every net
drivers = {}
for name, kind in ports.items():
    if kind == "input":
        drivers[name] = ("port", name)
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if directions[cell].get(pin) == "output":
            for net in nets:
                drivers[net] = (name, pin)


def net_of(pins, pin):
    return (pins.get(pin) or ["an open pin"])[0]


def no_driver(net):
    return f"is tied to {net}" if re.match(r"\d+'", net) else f"reaches {net}, which has no driver"


# ---------------------------------------------------------------------------
# Clock domain of every flip-flop
# ---------------------------------------------------------------------------

def clock_root(net):
    for _ in range(1000):
        source = drivers.get(net)
        if source is None:
            return f"a clock that {no_driver(net)}"
        if source[0] == "port":
            return source[1]
        cell, pins = instances[source[0]]
        if PASSING.match(cell):
            net = net_of(pins, "A")
        elif cell in CLOCK_GATE and source[1] == CLOCK_GATE[cell][1]:
            net = net_of(pins, CLOCK_GATE[cell][0])
        else:
            return f"{cell} {source[0]}"
    return f"a loop at {net}"


flop_names = [name for name, (cell, _) in instances.items() if cell in flops]
plain = [name for name in flop_names if "SCD" not in instances[name][1]]
domain = {name: clock_root(net_of(instances[name][1], "CLK")) for name in flop_names}
counts = {}
for root in domain.values():
    counts[root] = counts.get(root, 0) + 1
print(f"scan: {len(flop_names)} flip-flops, {len(flop_names) - len(plain)} scan flip-flops; clock roots "
      + ", ".join(f"{root} {count}" for root, count in sorted(counts.items())))
if not flop_names:
    problem("no flip-flop in the netlist")
if plain:
    problem(f"{len(plain)} flip-flops are not scan flip-flops, e.g. {plain[0]}")
for root in counts:
    if root not in ("pix_clk", "ring_clk"):
        problem(f"flip-flops clocked from {root}")


# ---------------------------------------------------------------------------
# Chains, from scan_out back to scan_in
# ---------------------------------------------------------------------------

# whether a net comes from a port through buffers alone
def from_port(net, port):
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return False
        if source[0] == "port":
            return source[1] == port
        cell, pins = instances[source[0]]
        if not PASSING.match(cell) or INVERTING.match(cell):
            return False
        net = net_of(pins, "A")
    return False


chains = []
owner = {}
for chain in range(CHAINS):
    members = []
    inversions = 0
    net = f"scan_out[{chain}]"
    end = None
    while end is None:
        source = drivers.get(net)
        if source is None:
            end = no_driver(net)
        elif source[0] == "port":
            end = "" if source[1] == f"scan_in[{chain}]" else f"reaches port {source[1]}"
        else:
            cell, pins = instances[source[0]]
            if PASSING.match(cell):
                inversions += 1 if INVERTING.match(cell) else 0
                net = net_of(pins, "A")
            elif SCAN_GATE.match(cell) and from_port(net_of(pins, "B"), TEST_PORT):
                # the scan-out gate passes the chain while test_mode is high
                net = net_of(pins, "A")
            elif cell in flops and "SCD" in pins:
                if source[0] in owner:
                    end = f"meets {source[0]} of chain {owner[source[0]]} again"
                else:
                    owner[source[0]] = chain
                    members.append(source[0])
                    net = net_of(pins, "SCD")
            else:
                end = f"stops at {cell} {source[0]} pin {source[1]}"
    roots = {}
    for name in members:
        roots[domain[name]] = roots.get(domain[name], 0) + 1
    print(f"scan: chain {chain}: {len(members)} flip-flops, clocks "
          + (", ".join(f"{root} {count}" for root, count in sorted(roots.items())) or "none")
          + (f", {inversions} inverters" if inversions else ""))
    if end:
        problem(f"chain {chain} is broken: from scan_out[{chain}] it {end} after {len(members)} flip-flops")
    if inversions % 2:
        problem(f"chain {chain} inverts")
    wanted = "ring_clk" if chain == RING_CHAIN else "pix_clk"
    if set(roots) - {wanted}:
        problem(f"chain {chain} holds flip-flops that are not on {wanted}")
    chains.append(len(members))


# ---------------------------------------------------------------------------
# Cover and balance
# ---------------------------------------------------------------------------

outside = [name for name in flop_names if name not in owner]
if outside:
    problem(f"{len(outside)} flip-flops are on no chain, e.g. {outside[0]}")
ring_flops = [name for name in flop_names if domain[name] == "ring_clk"]
if chains[RING_CHAIN] != len(ring_flops):
    problem(f"chain {RING_CHAIN} holds {chains[RING_CHAIN]} flip-flops, the ring_clk domain {len(ring_flops)}")
pixel = chains[:RING_CHAIN]
if min(pixel) == 0 or max(pixel) > (1 + BALANCE) * min(pixel):
    problem(f"chains 0-{RING_CHAIN - 1} from {min(pixel)} to {max(pixel)} are not balanced within "
            f"{100 * BALANCE:.0f}%")
print(f"scan: chains 0-{RING_CHAIN - 1} from {min(pixel)} to {max(pixel)} flip-flops, chain {RING_CHAIN} "
      f"{chains[RING_CHAIN]}")

with open(sys.argv[2], "w") as stream:
    for chain, length in enumerate(chains):
        stream.write(f"{chain} {length}\n")
sys.exit(1 if problems else 0)
