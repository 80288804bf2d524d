import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (201/0)"
layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# cells and SRAMs, keep-outs, pins
styles = {"OUTLINE": (0x3050b0, 1), "BLOCKAGE": (0xd03030, 9), "Metal3.PIN": (0x008000, 0), "Metal4.PIN": (0x008000, 0)}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    if name in styles:
        color, pattern = styles[name]
    else:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "2400")), int(os.environ.get("PICTURE_HEIGHT", "560")))
