import re

import pya

# INPUTS
# klayout -zz -r stream.py -rd design=DEF -rd out=GDS -rd layer_map=MAP -rd lefs="LEF ..." -rd cells="GDS ..."
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cells.split()
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
options.lefdef_config = lefdef

# CELL LAYOUTS
drawn = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# LAYOUT
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Every placed master must come from the cells' GDS, never from its LEF abstract.
masters = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
missing = sorted(name for name in masters - drawn if not name.startswith("VIA_"))
if missing:
    raise RuntimeError("masters without a layout: " + " ".join(missing))

# The reader drops a wire whose layer the map does not give, so every routed layer of the DEF must have come out.
routed = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+) ", open(design).read()))
drawn_layers = {layout.get_info(index).name.split(".")[0] for index in layout.layer_indexes()
                if ".NET" in layout.get_info(index).name and layout.get_info(index).layer >= 0}
unmapped = sorted(routed - drawn_layers)
if unmapped:
    raise RuntimeError("routed layers missing from the layer map: " + " ".join(unmapped))

layout.write(out)
print(f"wrote {out}: top {top.name}, {top.child_instances()} instances of {len(masters)} masters")
