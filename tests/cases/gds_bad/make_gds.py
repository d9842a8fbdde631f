"""Writes the bad input of gds_layers: an M7 strap and one M8 shape; run with the Python that has klayout."""

import os
import sys

import klayout.db

# Layer numbers as the ASAP7 layer properties give them, typed here so that
# the check's own reading of that file is tested against them
M7 = (70, 0)
M8 = (80, 0)

layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gds_bad")
top.shapes(layout.layer(*M7)).insert(klayout.db.Box(0, 0, 544, 20000))
top.shapes(layout.layer(*M8)).insert(klayout.db.Box(2000, 0, 2544, 20000))
# A link in the way is removed rather than written through
if os.path.lexists(sys.argv[1]):
    os.remove(sys.argv[1])
layout.write(sys.argv[1])
