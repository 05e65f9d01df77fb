import re
import sys

import pya

# def_file, out_file, tech_file, lef_files, gds_files and allow_empty come from klayout -rd
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

# cells come in as empty shells, to be filled from the drawn libraries
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

drawn = pya.Layout()
for path in gds_files.split():
    drawn.read(path)

empty = re.compile(allow_empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or not cell.is_empty():
        continue
    if drawn.has_cell(cell.name):
        cell.copy_tree(drawn.cell(cell.name))
    elif not empty.fullmatch(cell.name):
        missing.append(cell.name)

if missing:
    print("no drawn view for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
    sys.exit(1)

layout.write(out_file)
print("wrote %s: %d cells under %s" % (out_file, layout.cells(), top.name))
