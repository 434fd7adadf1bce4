# ==========================================================================
# gds.py  Node GDS from the routed DEF, the cells and the tile
# ==========================================================================
# Run in KLayout with -rd lyt=, def_file=, lefs= and gds= (space separated),
# tile_gds= and out=.

import os
import re
import sys

import pya

BLACK_BOXES = re.compile(r"^fakeram_")

# --------------------------------------------------------------------------
# Routed DEF
# --------------------------------------------------------------------------
# Every macro is read as an empty placeholder, which the GDS files fill.
# The SRAMs have no GDS and stay empty.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
def_folder = os.path.dirname(os.path.realpath(def_file))
config.lef_files = [os.path.relpath(os.path.abspath(path), def_folder) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
here = os.getcwd()
os.chdir(def_folder)
layout.read(os.path.basename(def_file), options)
os.chdir(here)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell and tile GDS
# --------------------------------------------------------------------------
# The tile brings its own copies of the standard cells. The first copy of a
# cell is kept, so no cell gets its shapes twice.
keep_first = pya.LoadLayoutOptions()
keep_first.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
if os.path.exists(tile_gds):
    layout.read(tile_gds, keep_first)
else:
    print("gds: no tile GDS at %s, the tile stays empty" % tile_gds)
for path in gds.split():
    layout.read(path, keep_first)

used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used:
        layout.delete_cell(index)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).is_empty() and not BLACK_BOXES.match(layout.cell(index).name)})
tops = [cell.name for cell in layout.top_cells()]
boxes = sorted({layout.cell(index).name for index in top.called_cells()
                if BLACK_BOXES.match(layout.cell(index).name)})
print("gds: top cell %s, %d cells, black boxes %s" % (top.name, len(used), " ".join(boxes)))
if len(tops) != 1:
    print("gds: %d top cells: %s" % (len(tops), " ".join(tops[:5])))
    sys.exit(1)
# No time stamps, so that the same layout always streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("gds: wrote %s" % out)
if empty:
    print("gds: %d cells without layout, such as %s" % (len(empty), " ".join(empty[:5])))
    sys.exit(1)
