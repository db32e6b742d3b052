import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The DEF brings each cell as its LEF view; the kit's layouts replace them, vias aside.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
for name in empty:
    print(f"stream: cell {name} has no layout")
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in orphans:
    print(f"stream: cell {name} is placed nowhere")
if empty or orphans:
    sys.exit(1)

# no timestamps, so that the same layout always gives the same file and checksum
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
stream.write(gds, options)
print(f"stream: {gds}, {stream.cells()} cells")
