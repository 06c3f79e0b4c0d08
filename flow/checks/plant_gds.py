import sys

import klayout.db as db

good_file, bad_file = sys.argv[1:3]

layout = db.Layout()
layout.read(good_file)
top = layout.top_cell()

# the SRAM cell renamed to the withdrawn shape
layout.cell(layout.cell_by_name("fakeram_256x128")).name = "fakeram7_256x256"

# a cell of the withdrawn footprint under a name of its own, placed once
spare = layout.create_cell("tile_sram_spare")
spare.shapes(layout.layer(0, 0)).insert(db.DBox(0, 0, 33.25, 84.0))
top.insert(db.DCellInstArray(spare.cell_index(), db.DTrans(0, 0)))

layout.write(bad_file)
