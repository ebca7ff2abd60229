# GDS of the routed top with the partition's own GDS and the libraries' cell layouts, run by
# klayout -zz -r with its values as -rd
import re
import sys

import pya

# The platform's technology file gives the layer map. Its LEF path counts from the DEF's folder, so
# the LEFs are named here in full, or the signal vias would be lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The cells keep only their names and wait, as ghost cells, for the first layout that defines them.
# The partition's GDS comes first and brings the cells that it uses with it. A cell that is already
# defined, such as a via that both levels share, keeps the top's own.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds_file in gds_files.split():
    layout.read(gds_file, merge)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] {cell.name} is placed nowhere")
        errors += 1

# A macro that the DEF reader found in no LEF is placed without its size, off its site.
if stream.top_cell().dbbox().left < 0 or stream.top_cell().dbbox().bottom < 0:
    print(f"[ERROR] the layout reaches beyond the die's origin: {stream.top_cell().dbbox()}")
    errors += 1

# No dates in the library and cell headers, so that two builds of one layout give the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
stream.write(out_file, save_options)
print(f"[INFO] {out_file}: {len(list(stream.each_cell()))} cells, {errors} errors")
sys.exit(1 if errors else 0)
