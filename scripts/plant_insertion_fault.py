# ---------------------------------------------------------------------------
# plant_insertion_fault.py: damaged copy with a loaded clock trunk
# ---------------------------------------------------------------------------
#
# usage: openroad -python -no_splash -exit scripts/plant_insertion_fault.py IN.odb OUT.odb [LOADS] [macro]
#
# LOADS buffer inputs (default 300) are hung on the net that the first
# buffer behind the pix_clk port drives, so that every register's clock
# arrives late and the insertion check must fail on the copy. With
# 'macro' they hang on the net of the first macro clock pin instead, so
# that the macro clock lead must fail.

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
loads = int(sys.argv[3]) if len(sys.argv) > 3 else 300
target_kind = sys.argv[4] if len(sys.argv) > 4 else "trunk"
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

port = block.findBTerm("pix_clk")
if port is None or port.getNet() is None:
    print("FAIL plant: no pix_clk port net")
    sys.exit(1)
roots = [iterm for iterm in port.getNet().getITerms() if iterm.isInputSignal()]
if len(roots) != 1:
    print(f"FAIL plant: pix_clk drives {len(roots)} pins, expected one root buffer")
    sys.exit(1)
root = roots[0].getInst()
trunk = next((iterm.getNet() for iterm in root.getITerms() if iterm.isOutputSignal() and iterm.getNet()), None)
if trunk is None:
    print(f"FAIL plant: {root.getName()} drives no net")
    sys.exit(1)

if target_kind == "macro":
    clock_pins = [iterm for inst in block.getInsts() if inst.getMaster().isBlock()
                  for iterm in inst.getITerms() if iterm.getMTerm().getName().endswith("CLK") and iterm.getNet()]
    if not clock_pins:
        print("FAIL plant: no macro clock pin with a net")
        sys.exit(1)
    trunk = clock_pins[0].getNet()
    drivers = [iterm.getInst() for iterm in trunk.getITerms() if iterm.isOutputSignal()]
    if not drivers:
        print(f"FAIL plant: {trunk.getName()} has no driving cell")
        sys.exit(1)
    root = drivers[0]

# loads stacked on the driving buffer
master = database.findMaster("sg13g2_buf_16")
x, y = root.getLocation()
for index in range(loads):
    load = odb.dbInst.create(block, master, f"planted_clock_load{index}")
    load.setLocation(x, y)
    load.setPlacementStatus("PLACED")
    load.findITerm("A").connect(trunk)

odb.write_db(database, target)
print(f"plant: {loads} sg13g2_buf_16 inputs on {trunk.getName()}, driven by {root.getName()}")
