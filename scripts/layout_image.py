import pya

# LAYOUT
# Signal routes are not read, because at this scale they cover the rows. The special routes keep the
# rings and straps of the power grid.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_via_geometry = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# INSTANCES BY KIND
# Each instance is drawn as one box on a layer of its kind. The core fill cells (sg13g2_fill_*) are
# left out, since they take every free site of the rows and would hide where the logic stands.
def kind(master):
    if master.startswith("sg13g2_fill"):
        return None
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_Filler"):
        return "pad_fill"
    if master.startswith("RM_"):
        return "macro"
    if master.startswith(("sg13g2_IOPad", "sg13g2_Corner")) or "bondpad" in master:
        return "pad"
    return "cell"

kinds = ["pad_fill", "decap", "cell", "macro", "pad"]
layers = {name: layout.layer(200 + number, 0, name) for number, name in enumerate(kinds)}
for instance in top.each_inst():
    name = kind(instance.cell.name)
    if name:
        top.shapes(layers[name]).insert(instance.bbox())
top.prune_subcells()

# VIEW
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# LAYER STYLES
# Listed from the bottom up. Metal5 lies under the cells and macros, where its dense straps would
# hide them, and the top metals are dotted over everything.
styles = [
    ("pad_fill", 0xe0e0e0, 0xe0e0e0, 0),  # name, fill, frame, dither pattern
    ("decap", 0xd4dae8, 0xd4dae8, 0),
    ("Metal5", 0xe8b8d8, 0xe8b8d8, 1),
    ("cell", 0x6f94d8, 0x6f94d8, 0),
    ("macro", 0xa03080, 0x701858, 0),
    ("TopMetal1", 0x209040, 0x90d0a0, 3),
    ("TopMetal2", 0xc08020, 0xe0c090, 3),
    ("pad", 0x707070, 0x404040, 0),
    ("PLACEMENT_BLK", 0x000000, 0x000000, 1),
    ("OUTLINE", 0x000000, 0x000000, 1),
]
for name, fill, frame, dither in styles:
    info = layout.get_info(layers[name] if name in layers else layout.find_layer(name))
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (info.layer, info.datatype)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

# IMAGE
view.max_hier()
view.zoom_fit()
view.save_image_with_options(image_file, int(size), int(size), 0, 2, 0, pya.DBox(), False)
