# GDS copy with one more empty cell

import sys

import pya

for name in ("gds_file", "master", "out_file"):
    if not globals().get(name):
        print(f"plant-empty-cell: error: -rd {name} is missing")
        sys.exit(1)

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if layout.has_cell(master):
    print(f"plant-empty-cell: error: {gds_file} already has a cell {master}")
    sys.exit(1)

# Place one empty cell of the new master at the top's origin, as a lost memory layout would leave it
planted = layout.create_cell(master)
top.insert(pya.CellInstArray(planted.cell_index(), pya.Trans()))

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"plant-empty-cell: {gds_file} with one empty {master} in {top.name} written to {out_file}")
