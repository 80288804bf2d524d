import os

import pya

# kind: layer, fill colour, frame colour, dither pattern
styles = {
    "die": (1, 0xffffff, 0x000000, 1),
    "cell": (2, 0x6080d0, 0x6080d0, 0),
    "sram": (3, 0xe0c040, 0x806000, 0),
    "keepout": (4, 0xd03030, 0xd03030, 9),
    "pin": (5, 0x008000, 0x008000, 0),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.Box(int(x1), int(y1), int(x2), int(y2))
        # pins are too small to see at this scale
        if kind == "pin":
            box = box.enlarged(3000, 3000)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for kind, (number, fill, frame, pattern) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 2400, 560)
