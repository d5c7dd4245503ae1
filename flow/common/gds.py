# klayout -zz -r flow/common/gds.py -rd tech_file=LYT -rd def_file=DEF -rd lef_files="LEF ..."
#   -rd gds_files="GDS ..." -rd top_name=NAME -rd out_file=GDS
import os
import sys

import pya

# The technology counts its map and LEF paths from the DEF's folder, so they are made absolute here;
# a LEF that is not found costs the GDS its vias with no more than a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
if not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: {def_file} holds no cell {top_name}")
    sys.exit(1)

# cells keep only their names from the LEF and take their layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Pin shapes (datatype 2) must also stand on the drawing datatype, or the wires of the level above stop short
# of them. The kit's map already draws them there; what it misses is added.
added = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    missing = pya.Region(top.shapes(index)) - pya.Region(top.shapes(drawing))
    added += missing.count()
    top.shapes(drawing).insert(missing)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

# without time stamps, the same database always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print(f"gds: {out_file} holds {result.cells()} cells; {added} pin shapes were added to their drawing layers")
sys.exit(1 if errors else 0)
