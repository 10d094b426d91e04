"""Long wire case for scripts/antenna_deck.

Writes a GDS with one sg13g2_inv_1, taken from the kit's cell GDS at run
time, and a Metal2 wire of 1,000 x 0.2 um on its input through one Via1.
The wire's ratio to the inverter's gate area is about 800, far over the
limit of 200, so scripts/antenna_deck must fail it.

Usage: $PYTHON_EXE tests/cases/checks/antenna_long_wire.py OUT.gds
"""

import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = db.Layout()
layout.read(CELLS)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit("antenna_long_wire: no sg13g2_inv_1 in the kit's cell GDS")
top = layout.create_cell("antenna_case")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))

# Via1 on the input pin (Metal1 0.31 1.52 0.625 1.85 in the cell's LEF), then the wire
via = db.DBox(0.37, 1.59, 0.56, 1.78)
top.shapes(layout.layer(*VIA1)).insert(via)
top.shapes(layout.layer(*METAL1)).insert(db.DBox(0.31, 1.52, 0.625, 1.85))
top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.31, 1.585, 1000.31, 1.785))

# Write the case with the cells that it uses
options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(sys.argv[1], options)
print(f"antenna_long_wire: wrote {sys.argv[1]}")
