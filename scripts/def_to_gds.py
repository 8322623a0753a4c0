# usage: klayout -zz -r scripts/def_to_gds.py -rd in_def=F -rd out=F -rd top=NAME -rd tech=LYT
#        -rd lefs="F ..." -rd cells="F ..." -rd allow_empty=REGEX
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# The reader draws each cell from its LEF; the drawn layouts replace those shells, vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_ok = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if empty_ok.fullmatch(cell.name):
            print(f"no layout for {cell.name}, kept as a black box")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
merged.write(out)
print(f"wrote {out}: {merged.cells()} cells")
sys.exit(1 if errors else 0)
