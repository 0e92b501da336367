import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()

# ROUTED DEF
# Cells and macros come in as empty cells, whose layouts the GDS files give.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = arguments.map
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_net_names = False
lefdef.produce_inst_names = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"the DEF gave {len(top_cells)} top cells")
top = top_cells[0]
design = top.name
used = {layout.cell(index).name for index in top.called_cells()}

# CELL LAYOUTS
for path in arguments.gds:
    layout.read(path)

# Cells that the GDS files hold but the design does not use are dropped, so
# that the design is the only top cell.
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(name for name in used if layout.cell(name) is None or layout.cell(name).is_empty()
                 and layout.cell(name).child_cells() == 0)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
if len(layout.top_cells()) != 1:
    sys.exit(f"{len(layout.top_cells())} top cells after the merge")

# Without time stamps the same layout always gives the same file, which a
# sign-off run of the partition is matched against at the top.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.out, save_options)
print(f"gds: {design} with {len(used)} cells written to {arguments.out}")
