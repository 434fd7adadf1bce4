# ============================================================================
# def2gds.py  Stream a routed DEF with the cells' GDS
# ============================================================================
# Run in KLayout with -rd lyt=, def_file=, lefs= (space separated), gds=
# (space separated), out= and optionally allow_empty= (a regular expression).

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The reader finds LEF files relative to the DEF's folder. A path from any
# other folder loses the signal vias with only a warning.
def_folder = os.path.dirname(os.path.realpath(def_file))
config.lef_files = [os.path.relpath(os.path.abspath(path), def_folder) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = pya.Layout()
here = os.getcwd()
os.chdir(def_folder)
layout.read(os.path.basename(def_file), options)
os.chdir(here)

top = layout.top_cell()
for path in gds.split():
    layout.read(path)

# Cells that the GDS libraries bring but the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
    if cell_index not in used:
        layout.delete_cell(cell_index)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
pattern = re.compile(globals().get("allow_empty", "^$"))
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not pattern.match(layout.cell(index).name)]
if empty:
    print("def2gds: %d cells have no layout, such as %s" % (len(empty), empty[0]))
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print("def2gds: %d top cells" % len(layout.top_cells()))
    sys.exit(1)

# No time stamps, so that the same layout always streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("def2gds: wrote %s, top cell %s, %d cells" % (out, top.name, len(used)))
