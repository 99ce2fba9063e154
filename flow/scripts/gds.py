# Streams a block's DEF to GDS with the kit's cell layouts and any partition's GDS.
# klayout -zz -rd tech_file=LYT -rd def_file=DEF -rd top=NAME -rd lefs="..." -rd gds="..."
#   -rd allow_empty="PREFIX ..." -rd out=GDS -r gds.py
import sys
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"GDS: no cell {top} in {def_file}")

# LEF abstracts of cells and partitions give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith(tuple(allow_empty.split())):
        print(f"GDS ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"GDS ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"GDS: {errors} errors")
# No time stamps, so that the same database gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(out, save)
print(f"GDS: {out} written, {stream.cells()} cells")
