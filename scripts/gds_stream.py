import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["L", "SL", "R"]

# TECHNOLOGY
# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF
# read from anywhere else loses its vias with only a warning. The LEF files
# are therefore given by their full paths here.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors
]

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# KIT CELLS
# The DEF reader draws each cell as its LEF abstract. Those are emptied and
# the kit's layouts read in their place, so that every cell stays an instance.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavor in flavors:
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

# HARDENED BLOCKS
# A block's GDS holds its own copies of the kit cells. Its abstract is renamed
# first, the GDS is read with cells already present skipped, and the instances
# move from the abstract to the block's own cell.
blocks = globals().get("block_gds", "").split()
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks:
    source = pya.Layout()
    source.read(path)
    block_name = source.top_cell().name
    abstract = layout.cell(block_name)
    if abstract is None:
        sys.exit(f"{def_file} places no {block_name}")
    abstract.name = block_name + "_abstract"
    layout.read(path, skip)
    block = layout.cell(block_name)
    for parent in [layout.cell(index) for index in abstract.each_parent_cell()]:
        for instance in parent.each_inst():
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = block.cell_index()
    layout.delete_cell(abstract.cell_index())

# Cells without a layout of their own, such as the SRAM models, stay empty.
black_boxes = globals().get("black_boxes", "").split()

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"{errors} cells failed")

# No dates in the library and cell headers, so that two builds of one
# database give the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(gds_file, options)
print(f"Wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells, dbu {result.dbu} um")
