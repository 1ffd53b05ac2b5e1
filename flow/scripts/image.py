# ==============================================================================
# image.py : layout picture of a placed level from its DEF
# ==============================================================================
# klayout -zz -r image.py -rd def_file=... -rd lef_files="a b" -rd png=... [-rd layers="M1.PIN ..."]

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_obstructions = True
config.produce_routing = True
config.produce_special_routing = True
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()

# Cell pins stand for the placed cells, macro obstructions for the memories,
# with supply and pins on top
colours = {"OUTLINE": 0x303030, "M1.PIN": 0x5070c0, "M4.OBS": 0xb0b0b0, "M5.OBS": 0xd8d8d8, "M4.PIN": 0xc08040,
           "M5": 0xc04040, "M5.PIN": 0x20a020, "M6": 0x8040c0, "M6.PIN": 0x20a020,
           "M7": 0x40a0a0, "M8": 0xa0a040, "M9": 0x606060}
shown = globals().get("layers", "").split() or list(colours)
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or ""
    if name not in colours or name not in shown:
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer_index
    node.source_cellview = index
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "OUTLINE" else 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
width = int(globals().get("pixels", "1600"))
box = layout.top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"image.py: {png} {width}x{height}")
