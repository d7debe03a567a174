import os
import sys

import pya

# INPUTS
def_file = os.environ["CHIP_STREAM_DEF"]
lef_files = os.environ["CHIP_STREAM_LEFS"].split()
gds_files = os.environ["CHIP_STREAM_GDS"].split()
map_file = os.environ["CHIP_STREAM_MAP"]
seal_ring = os.environ.get("CHIP_SEAL_RING", "")
absent = os.environ.get("CHIP_STREAM_ABSENT", "").split()
output = os.environ["CHIP_STREAM_OUT"]

# DEF AND CELL LAYOUTS
# Every macro takes its layout from the GDS files by name. The LEF views
# only place and connect them, so a macro whose GDS is missing stops the
# stream, unless it is named as absent: it then stays an empty cell, and the
# GDS is incomplete.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA") and cell.is_empty():
        empty.add(cell.name)
missing = sorted(empty - set(absent))
if missing:
    print("stream: no layout for " + ", ".join(missing))
    sys.exit(1)
# The outlines of absent macros are listed beside the GDS, so that fill keeps
# out of them.
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
outlines = []
for name in sorted(empty & set(absent)):
    print(f"stream: {name} has no layout and stays an empty cell")
    width, height = sizes[name]
    box = pya.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu)))
    for instance in top.each_inst():
        if instance.cell.name == name:
            outlines.append(box.transformed(instance.trans))
with open(output + ".absent", "w") as listing:
    for box in outlines:
        listing.write(f"{box.left} {box.bottom} {box.right} {box.top}\n")

# SEAL RING
# The kit's seal ring comes as a layout of its own around the whole die and
# is placed in the top cell.
if seal_ring:
    ring_layout = pya.Layout()
    ring_layout.read(seal_ring)
    ring_top = ring_layout.top_cell()
    ring_cell = layout.create_cell(ring_top.name)
    ring_cell.copy_tree(ring_top)
    top.insert(pya.CellInstArray(ring_cell.cell_index(), pya.Trans()))

# Every layer of the routing and its vias must come from the map. A layer
# that the reader numbered on its own means that the map was not applied.
mapped = set()
for line in open(map_file):
    words = line.split()
    if len(words) >= 4 and not line.startswith("#") and words[-2].isdigit() and words[-1].isdigit():
        mapped.add((int(words[-2]), int(words[-1])))
routing = [top] + [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA")]
stray = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in mapped and any(not cell.shapes(index).is_empty() for cell in routing):
        stray.add((info.layer, info.datatype))
if stray:
    print(f"stream: the routing lies on layers that the map does not give: {sorted(stray)}")
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"stream: {output}, top {top.name}, {layout.cells()} cells")
