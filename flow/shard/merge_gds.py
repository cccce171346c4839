# Shard GDS: the routed DEF streamed with the platform's layer map, each cell replaced by its own layout

import os
import sys

import pya

technology = pya.Technology()
technology.load(os.environ["MERGE_LAYER_MAP"])
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning. The LEF files
# are therefore given here with their full paths.
options.lefdef_config.lef_files = os.environ["MERGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

# The macro keep-outs are placement blockages with no mask layer, and they
# reach past the die, so they are left out of the stream.
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(os.environ["MERGE_DEF"], options)
top = layout.top_cell()

# Cell layouts
libraries = []
library_cells = {}
for file_name in os.environ["MERGE_CELL_GDS"].split():
    library = pya.Layout()
    library.read(file_name)
    libraries.append(library)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, cell)

# Replacement
# The SRAM has no layout in the kit, so its cell stays empty and the checks
# treat it as a black box. Via cells come from the technology LEF.
replaced = 0
missing = []
used = {instance.cell.name for instance in top.each_inst()}
for name in sorted(used):
    cell = layout.cell(name)
    if name in library_cells:
        cell.clear()
        cell.copy_tree(library_cells[name])
        replaced += 1
    elif not name.startswith(("fakeram_", "VIA_")):
        missing.append(name)

if missing:
    print("merge: no layout for " + ", ".join(missing))
    sys.exit(1)

layout.write(os.environ["MERGE_GDS_OUT"])
print("merge: %d cells replaced by their layouts, %d instances, top %s" % (replaced, top.child_instances(), top.name))
