import re
import sys

import pya

# run by: klayout -zz -r flow/lib/gds.py -rd top=... -rd def_file=... -rd map_file=... -rd lefs="..." -rd gds_files="..." -rd out=...
# the sram's bit-cell kit has empty leaf cells by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell abstracts from the lef give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
result.write(out)
print(f"gds: {out} written, {errors} errors")
sys.exit(1 if errors else 0)
