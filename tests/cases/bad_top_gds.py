"""A top GDS whose four partitions are references to an empty cell, for check_gds.py.

    $PYTHON_EXE tests/cases/bad_top_gds.py OUT.gds
"""
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit(__doc__)

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("pcs_top")
partition = layout.create_cell("pcs_port")
outline = layout.layer(235, 0)
top.shapes(outline).insert(db.DBox(0, 0, 598.752, 132.3))
for port in range(4):
    top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(2.16 + port * 149.904, 6.912)))
layout.write(sys.argv[1])
print(f"written {sys.argv[1]}: pcs_top with four references to an empty pcs_port")
