# GDS merge of a routed layout

import os
import re
import sys

import pya


def fail(message):
    print(f"gds_merge: error: {message}")
    sys.exit(1)


def words(name):
    return [word for word in globals().get(name, "").split() if word]


for name in ("def_file", "lef_files", "gds_files", "layer_tech", "out_file"):
    if not globals().get(name):
        fail(f"-rd {name} is missing")

# Read the DEF with the technology's layer map and every LEF by absolute path. The reader looks for a relative LEF
# path in the DEF's folder, so a LEF named as the technology file names it, or relative to the working folder, is not
# found, and the vias or blocks that it defines are lost with a warning alone.
lefs = [os.path.abspath(path) for path in words("lef_files")]
absent = [path for path in lefs + [def_file, layer_tech] + words("gds_files") if not os.path.exists(path)]
if absent:
    fail(f"missing inputs: {' '.join(absent)}")
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds_merge: reading {def_file} with {len(words('lef_files'))} LEF files")
layout.read(def_file, options)
top = layout.top_cell()

# Empty every cell but the top and its vias, so that only the layouts read below fill them
placed = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.append(cell.name)
print(f"gds_merge: {len(placed)} cells of {top.name} wait for their layouts")

# Read the cell and block layouts. A block's layout holds the kit's cells again, so a later cell of the same name
# replaces the earlier one instead of adding its shapes twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in words("gds_files"):
    print(f"gds_merge: reading {gds}")
    layout.read(gds, merge)

# Stop on any placed cell that is still empty, unless its name allows it
allowed = re.compile(globals().get("empty_cells", "") or "^$")
missing = []
for name in sorted(placed):
    if not layout.cell(name).is_empty():
        continue
    if allowed.match(name):
        print(f"gds_merge: {name} stays an empty abstract")
    else:
        missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# Drop the cells of the layouts that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells remain")

# Write without time stamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds_merge: wrote {out_file} with top cell {top.name}")
