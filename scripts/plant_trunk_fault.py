# ---------------------------------------------------------------------------
# plant_trunk_fault.py: damaged copy with a bare or narrow trunk net
# ---------------------------------------------------------------------------
#
# usage: openroad -python -no_splash -exit scripts/plant_trunk_fault.py IN.odb OUT.odb rule|narrow
#
# rule takes the non-default rule off the pix_clk port net. narrow gives
# that net a routed Metal2 wire of default width beside its pin, so that
# the trunk check reads its width from the wire.

import sys

import odb

source, target, damage = sys.argv[1], sys.argv[2], sys.argv[3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
net = block.findNet("pix_clk")
if net is None:
    print("FAIL plant: no pix_clk net")
    sys.exit(1)

if damage == "rule":
    net.setNonDefaultRule(None)
elif damage == "narrow":
    layer = database.getTech().findLayer("Metal2")
    pin = block.findBTerm("pix_clk").getBPins()[0].getBBox()
    x, y = pin.xMin(), pin.yMin()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 20 * block.getDbUnitsPerMicron(), y)
    encoder.end()
else:
    print(f"FAIL plant: unknown damage {damage}")
    sys.exit(1)

odb.write_db(database, target)
print(f"plant: pix_clk {damage}")
