# Stream the routed DEF with the standard cells' layouts, in KLayout
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The .lyt gives LEF paths relative to the DEF's folder, which loses the vias
# of a DEF read from elsewhere, so every LEF is named by its full path.
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
top_name = top.name

# Cells drawn from LEF are emptied, then filled from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Only the top and what it uses is written
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))

allowed = re.compile(empty)
missing = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith("VIA") and not allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    print(f"gds: cells without a layout: {', '.join(sorted(set(missing))[:10])}")
    sys.exit(1)

result.write(out)
print(f"gds: wrote {out}, top cell {top_name}")
