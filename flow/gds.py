# GDS of the final layout: the DEF read with the kit's layer map, each standard cell replaced by its
# drawn layout from the kit's GDS and kept as an instance. The macros have no drawn layout in the
# kit (the SRAMs are abstracts, the PHY a black box), so they stay as their LEF pins and outlines.
import fnmatch
import os
import sys

import pya

# KLayout takes relative LEF paths from the DEF's folder
lef_paths = [os.path.abspath(path) for path in lefs.split()]
gds_paths = [os.path.abspath(path) for path in gds.split()]
allowed_empty = allow_empty.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Drawn standard cells over their LEF abstracts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

# Library cells that the design does not use go; every used LEF macro but the allowed ones is drawn
# (the other cells are the DEF's vias)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
macros = set()
for path in lef_paths:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
missing = []
for index in top.called_cells():
    name = layout.cell(index).name
    if name in macros and name not in drawn and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty):
        missing.append(name)
if missing:
    print(f"gds.py: {len(missing)} cells have no drawn layout, such as {missing[:5]}")
    sys.exit(1)

layout.write(out)
print(f"gds.py: wrote {out} with {top.child_instances()} instances in {top.name}")
