# ============================================================================
# make_bad_stack.py  Stack proof's bad GDS: one M8 rectangle
# ============================================================================
#
# $PYTHON_EXE scripts/make_bad_stack.py OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("bad_stack")
metal8 = layout.layer(80, 0)
top.shapes(metal8).insert(db.DBox(1.0, 1.0, 9.0, 1.4))
metal2 = layout.layer(20, 0)
top.shapes(metal2).insert(db.DBox(1.0, 2.0, 9.0, 2.018))
layout.write(sys.argv[1])
print(f"{sys.argv[1]}: one M8 rectangle and one M2 rectangle")
