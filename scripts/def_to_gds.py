import os
import pya

# klayout -zz -r def_to_gds.py -rd tech=LYT -rd lefs="..." -rd gds="..." -rd design=DEF -rd out=GDS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

library = pya.Layout()
for name in gds.split():
    library.read(name)
replaced = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"cells drawn from the libraries: {replaced}")
layout.write(out)
