import re
import sys

import pya

# READ THE DEF
# The LEF and map files are given with absolute paths, because KLayout takes
# relative ones from the DEF's folder and then drops the vias with only a
# warning.
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top_cell)
if design is None:
    sys.exit(f"no cell {top_cell} in {def_file}")

# CELL LAYOUTS
# Every cell but the top and the vias holds only its LEF abstract so far. It
# is emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# CHECKS
# The SRAM layouts hold a few empty placeholder cells of their own.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_cell)
output_top.copy_tree(design)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

output.write(output_file)
print(f"wrote {output_file}: {output.cells()} cells")
