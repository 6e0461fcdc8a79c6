import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, *lefs = sys.argv[1:]

# LAYOUT
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# LAYERS
# Cell outlines in grey, macros by their M4 blockage, the power grid and pins from M5 up
colours = {"OUTLINE": 0x909090, "M4": 0xffc040, "M5": 0xff6040, "M6": 0xd040ff, "M7": 0x60c0ff}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or str(info.layer)
    metal, _, purpose = name.partition(".")
    if metal not in colours or purpose in ("LABEL", "PIN") or (purpose == "OBS" and metal != "M4"):
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours[metal]
    node.frame_color = colours[metal]
    node.dither_pattern = 5 if purpose == "OBS" else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(picture, 1600, 1000)
