import os
import sys

import klayout.db as db

library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(library)
top = layout.create_cell(sys.argv[2])
inverter = layout.cell("sg13g2_inv_1").cell_index()
diode = layout.cell("sg13g2_antennanp").cell_index()
metal1 = layout.layer(8, 0)

# Two inverters each take a Metal1 wire of 0.3 by 300 um westward from input A (pin at 0.31 to
# 0.625, 1.52 to 1.85), about 370 times the gate area. The second wire ends on a diode's pin.
for row, protected in ((0.0, False), (20.0, True)):
    top.insert(db.DCellInstArray(inverter, db.DTrans(0.0, row)))
    top.shapes(metal1).insert(db.DBox(-300.0, row + 1.52, 0.625, row + 1.82))
    if protected:
        top.insert(db.DCellInstArray(diode, db.DTrans(-301.44, row)))
        top.shapes(metal1).insert(db.DBox(-301.06, row + 1.13, -300.0, row + 1.82))
layout.write(sys.argv[1])
