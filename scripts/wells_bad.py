import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
nwell = layout.layer(31, 0)

# Two NWell regions on no common tap stand 1.0 um apart, inside NW.b1's 1.8 um.
top.shapes(nwell).insert(db.DBox(0.0, 0.0, 10.0, 10.0))
top.shapes(nwell).insert(db.DBox(11.0, 0.0, 21.0, 10.0))
layout.write(sys.argv[1])
