# $PYTHON_EXE tests/cases/gds_layers_bad.py folder
# or klayout -zz -rd folder=folder -r tests/cases/gds_layers_bad.py
# writes three layouts that scripts/check_gds_layers.py must refuse
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

if "folder" not in globals():
    folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# one M8 box, in a cell below the top
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("edt_wheel")
macro = layout.create_cell("fakeram_256x64")
top.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 1000, 18))
macro.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 2000, 160))
top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans(5000, 5000)))
layout.write(os.path.join(folder, "m8_box.gds"))

# no cell at all
empty = kdb.Layout()
empty.dbu = 0.001
empty.write(os.path.join(folder, "no_top.gds"))

with open(os.path.join(folder, "not_gds.gds"), "w") as channel:
    channel.write("not a layout\n")
