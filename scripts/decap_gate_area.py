"""Gate area of the kit's decap cells, from their layout: poly over diffusion."""
import os
import sys

import klayout.db as db

POLY = (66, 20)
DIFF = (65, 20)
CELLS = ["decap_3", "decap_4", "decap_6", "decap_8", "decap_12"]

gds = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
if not os.path.exists(gds):
    sys.exit(f"missing {gds}")
layout = db.Layout()
layout.read(gds)
poly_index = layout.find_layer(*POLY)
diff_index = layout.find_layer(*DIFF)
if poly_index is None or diff_index is None:
    sys.exit("poly or diffusion layer missing from the cell layout")
for name in CELLS:
    cell = layout.cell(f"sky130_fd_sc_hd__{name}")
    if cell is None:
        sys.exit(f"no cell sky130_fd_sc_hd__{name}")
    poly = db.Region(cell.begin_shapes_rec(poly_index))
    diff = db.Region(cell.begin_shapes_rec(diff_index))
    gate = (poly & diff).area() * layout.dbu * layout.dbu
    if gate <= 0:
        sys.exit(f"sky130_fd_sc_hd__{name} has no gate area")
    print(f"sky130_fd_sc_hd__{name} {gate:.3f}")
