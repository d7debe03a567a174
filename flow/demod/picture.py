import pya

# INPUTS
# klayout -zz -r picture.py -rd design=DEF -rd lefs="LEF ..." -rd out=PNG -rd width=PIXELS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
lefdef.macro_resolution_mode = 1
lefdef.special_routing_suffix = ".SUPPLY"
lefdef.special_routing_datatype = 40
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(design, options)
routed = any(layout.top_cell().shapes(index).size() > 0 for index in layout.layer_indexes()
             if layout.get_info(index).name in ("Metal3", "Metal4"))

# LAYERS
# A placed design shows its cells, pins and blockages. A routed one shows its signal layers over the cell
# outlines. Neither shows the supply layers, which would cover the rest.
shown = {"OUTLINE": (0x3070c0, 0x3070c0, 0), "Metal2.PIN": (0xff3030, 0xff3030, 0), "PLACEMENT_BLK": (0xffd040, 0xffd040, 5)}
if routed:
    shown = {"OUTLINE": (0x303030, 0x303030, 0), "Metal2": (0x3060ff, 0x3060ff, 1), "Metal3": (0x30c030, 0x30c030, 1),
             "Metal4": (0xff9020, 0xff9020, 1), "Metal5": (0xe03080, 0xe03080, 1), "Metal2.PIN": (0xff3030, 0xff3030, 0)}
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.load_layout(design, options, True)
view.clear_layers()
numbers = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for name, (frame, fill, pattern) in shown.items():
    if name not in numbers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[name].layer}/{numbers[name].datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    # The die's own outline stands in the top cell, so outlines are drawn from the cells below it.
    if name == "OUTLINE":
        properties.lower_hier_level = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# PICTURE
box = layout.top_cell().bbox()
width = int(width)
view.save_image(out, width, int(width * box.height() / box.width()))
print(f"wrote {out}, {'routed' if routed else 'placed'}")
