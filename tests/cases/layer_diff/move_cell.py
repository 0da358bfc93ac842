# Bad input for the layer comparison: the revision's GDS with one placed
# cell moved by one placement site (0.48 um), which must fail the check.
# Environment: MOVE_IN, MOVE_OUT. Run as: klayout -zz -r tests/cases/layer_diff/move_cell.py
import os
import re

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["MOVE_IN"])
top = layout.top_cells()[0]
via = re.compile(r"VIA_.*|via\d*_.*|.*_VIA\d*")
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("sg13g2_") and not via.fullmatch(name):
        instance.transform(db.DTrans(0.48, 0.0))
        print(f"moved one {name} by 0.48 um")
        break
else:
    raise SystemExit("no standard cell placed in the top cell")
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["MOVE_OUT"], options)
