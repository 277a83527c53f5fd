# GDS of the routed block: the DEF's wires and vias, with the cells' own layouts

import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology file names its LEF relative to the DEF; the full list is
# given here instead, so that every via and cell is found.
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
# Cells stay empty placeholders until the cell layouts fill them by name, so
# each placed cell is an instance of the kit's layout.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in cell_gds.split():
    layout.read(path)

# The SRAMs have no layout and stay empty, as black boxes.
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0]
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    print("gds: cells without a layout: " + " ".join(sorted(unexpected)[:20]))
    sys.exit(1)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

layout.write(out_file)
print("gds: %s with %d cells, %d of them empty (%s)" % (out_file, layout.cells(), len(empty), " ".join(sorted(empty))))
