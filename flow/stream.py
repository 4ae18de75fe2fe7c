import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821, set by klayout -rd
options = technology.load_layout_options
# the technology file names its LEF relative to the DEF's folder, so every LEF is given here by its full path
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(top_name)  # noqa: F821

# the LEF abstracts of the cells give way to their layouts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)  # noqa: F821
final_top.copy_tree(top)

# only the SRAM models may stay empty, as the kit ships no layout for them
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.cell_index() != final_top.cell_index():
        if re.match(allow_empty, cell.name):  # noqa: F821
            print(f"stream: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"ERROR: {cell.name} has no layout")
            errors += 1
for cell in final.top_cells():
    if cell.cell_index() != final_top.cell_index():
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out_file)  # noqa: F821
print(f"stream: wrote {out_file}")  # noqa: F821
