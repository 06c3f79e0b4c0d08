import re
import sys

import klayout.db as db

gds_file, lef_file = sys.argv[1:3]

# footprint of the withdrawn SRAM
with open(lef_file) as lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
footprint = sorted(float(value) for value in size.groups())

layout = db.Layout()
layout.read(gds_file)
for cell in layout.each_cell():
    box = cell.dbbox()
    shape = sorted([box.width(), box.height()])
    placed = sum(1 for _ in cell.each_parent_inst())
    if "256x256" in cell.name.lower():
        print(f"{cell.name}: named for the withdrawn shape, placed {placed} times")
    elif all(abs(a - b) < 0.01 for a, b in zip(shape, footprint)):
        print(f"{cell.name}: {box.width():.3f} x {box.height():.3f} um, the withdrawn footprint, placed {placed} times")
