# ---------------------------------------------------------------------------
# antenna_fault_gds.py: one gate under a large Metal2 plate
# ---------------------------------------------------------------------------
#
# klayout -zz -r antenna_fault_gds.py -rd out=fault.gds

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def draw(layer, box):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))


# Gate of 0.2 x 2.0 um with no diffusion contact
draw(1, (0.0, 0.0, 1.0, 2.0))
draw(5, (0.4, -0.5, 0.6, 3.0))
draw(5, (0.2, 3.0, 0.8, 3.6))
draw(6, (0.41, 3.21, 0.57, 3.37))
draw(8, (0.2, 3.0, 0.8, 3.6))
draw(19, (0.4, 3.2, 0.6, 3.4))

# 360 um2 of Metal2, a ratio of 900
draw(10, (0.0, 3.0, 60.0, 9.0))

layout.write(out)
