# Stream-out: the routed DEF with the cell layouts merged in.
# klayout -zz -r flow/gds.py -rd def_file=D -rd top=T -rd lefs="..." -rd layouts="..." -rd out=O
import sys
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# LEF paths in the kit's technology file count from the DEF's folder, so
# they are given here in full instead.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are LEF outlines. Their contents are cleared and
# replaced by the real layouts, except the vias that the DEF created.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for layout_file in layouts.split():
    layout.read(layout_file)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"wrote {out}: {sum(1 for _ in final.each_cell())} cells")
