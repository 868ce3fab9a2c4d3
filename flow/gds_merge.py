# GDS of the final DEF: the router's wires, and the kit's cell layouts as instances.
# Run in KLayout with -rd tech_file, def_file, out_file, lef_files, gds_files, allow_empty.
import re
import sys

import pya

lef_files = lef_files.split()
gds_files = gds_files.split()

# DEF with the kit's layer map. The LEF paths are given whole, because the technology
# file counts its own from the DEF's folder and would drop the vias without an error.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Masters that need a layout, from the LEF views
masters = set()
for lef in lef_files:
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            masters.add(found.group(1))
used = {layout.cell(index).name for index in top.each_child_cell()} & masters

# Each cell's abstract swapped for its layout
placed = set()
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in placed:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        placed.add(cell.name)

# Cells without a layout stop the merge unless they may stay as abstracts
missing = sorted(name for name in used - placed if not re.fullmatch(allow_empty, name))
kept = sorted(name for name in used - placed if re.fullmatch(allow_empty, name))
if missing:
    print(f"gds merge: no layout for {', '.join(missing)}")
    sys.exit(1)
print(f"gds merge: {len(placed)} cells from {len(gds_files)} files, kept as abstracts: {', '.join(kept) or 'none'}")

layout.write(out_file)
print(f"gds merge: wrote {out_file}")
