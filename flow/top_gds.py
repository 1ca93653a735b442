# Top GDS merge

import os
import re
import sys

import pya

design = os.environ["GDS_TOP"]
allowed_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Read the DEF with the kit's layer map. LEF paths are given in full,
# because relative ones count from the DEF's folder.
technology = pya.Technology()
technology.load(os.environ["GDS_TECH_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
print(f"gds: read {os.environ['GDS_DEF']}")

# Empty the cells that the LEFs drew, so that the kit's GDS fills them.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_CELLS"].split():
    layout.read(path)
    print(f"gds: merged {path}")

# Read the hardened blocks last
# A block's GDS carries the kit cells again, so cells of the same name are
# overwritten rather than added to, which would draw every shape twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in os.environ["GDS_BLOCKS"].split():
    layout.read(path, block_options)
    print(f"gds: merged {path}")

# keep only the design's tree
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# The fakeram macros have no layout in the kit and stay empty.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} left empty")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed")
        errors += 1

if errors:
    sys.exit(f"gds: {errors} cells without layout")
# The output is written under a temporary name, so the format is given.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
merged.write(os.environ["GDS_OUT"], save_options)
print(f"gds: wrote {os.environ['GDS_OUT']}")
