# Shard GDS: the routed DEF streamed with the platform's layer map, each cell replaced by its own layout

import os
import re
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

# Hardened blocks
# The DEF reader places a mirrored block as if it had no height, so a
# shard in MX lands below its row. Each block instance is put back on the
# place and orientation that the DEF gives it.
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
blocks = os.environ.get("MERGE_BLOCKS", "").split()
if blocks:
    with open(os.environ["MERGE_DEF"]) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placements = []
    pattern = r"-\s+(\S+)\s+(%s)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % "|".join(blocks)
    for name, master, x, y, orientation in re.findall(pattern, text):
        placements.append((name, master, int(x) / units, int(y) / units, orientation))
    moved = 0
    for name, master, x, y, orientation in placements:
        quarter_turns, mirrored = ORIENTATIONS[orientation]
        rotation = pya.DTrans(quarter_turns, mirrored, 0, 0)
        box = layout.cell(master).dbbox().transformed(rotation)
        wanted = pya.DTrans(quarter_turns, mirrored, x - box.left, y - box.bottom)
        found = None
        for instance in top.each_inst():
            if instance.cell.name != master:
                continue
            box_found = instance.dbbox()
            near = lambda a, b: abs(a - b) < 1e-3
            at_corner = near(box_found.left, x) and near(box_found.bottom, y)
            at_origin = near(instance.dtrans.disp.x, x) and near(instance.dtrans.disp.y, y)
            if at_corner or at_origin:
                found = instance
                break
        if found is None:
            print("merge: no instance of %s for %s" % (master, name))
            sys.exit(1)
        if found.dtrans != wanted:
            found.dtrans = wanted
            moved += 1
    print("merge: %d of %d block instances put back on their DEF places" % (moved, len(placements)))

layout.write(os.environ["MERGE_GDS_OUT"])
print("merge: %d cells replaced by their layouts, %d instances, top %s" % (replaced, top.child_instances(), top.name))
