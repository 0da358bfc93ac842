# GDS of a routed level: its DEF, with the layouts of the cells, SRAMs and
# partitions put in for their LEF macros
import os
import re
import sys

import klayout.db as db

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(os.environ["GDS_MAP"])
config.lef_files = [os.path.abspath(name) for name in os.environ["GDS_LEFS"].split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = [os.path.abspath(name) for name in os.environ["GDS_CELLS"].split()]

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# The SRAM's layout holds a few empty cells of its bit cell kit on purpose.
# Any other empty cell is a macro whose layout was not found.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
missing = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        missing.add(cell.name)
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)))

# No time stamps, so that a rebuild of the same commit is byte-equal
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], save)
print(f"wrote {os.environ['GDS_OUT']}: top cell {top.name}, {len(top.called_cells())} cells")
