import os

import pya

# kind: fill colour, frame colour, dither pattern, legend
styles = {
    "die": (0xffffff, 0x000000, 1, None),
    "keepout": (0xd03030, 0xd03030, 9, "keep-out"),
    "sram": (0xe0c040, 0x806000, 0, "SRAM"),
    "lane0": (0x1f77b4, 0x1f77b4, 0, "lane 0"),
    "lane1": (0xff7f0e, 0xff7f0e, 0, "lane 1"),
    "lane2": (0x2ca02c, 0x2ca02c, 0, "lane 2"),
    "lane3": (0xd62728, 0xd62728, 0, "lane 3"),
    "scheduler": (0x9467bd, 0x9467bd, 0, "scheduler"),
    "reduce": (0x8c564b, 0x8c564b, 0, "reduce and pose store"),
    "bank": (0xe377c2, 0xe377c2, 0, "banks"),
    "crossbar": (0x17becf, 0x17becf, 0, "crossbar"),
    "ring": (0xbcbd22, 0xbcbd22, 0, "ring and registers"),
    "output": (0x202020, 0x202020, 0, "output"),
    "other": (0xb0b0b0, 0xb0b0b0, 0, "other"),
    "region": (0xffffff, 0x000000, 1, "unit region"),
    "pin": (0x008000, 0x008000, 0, None),
    "text": (0x000000, 0x000000, 0, None),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
die = None
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "die":
            die = box
        # pins are too small to see at this scale
        if kind == "pin":
            box = box.enlarged(3000, 3000)
        top.shapes(layers[kind]).insert(box)

# legend below the die
x, y = die.left, die.bottom - 90000
for kind, (fill, frame, pattern, label) in styles.items():
    if label is None:
        continue
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + 50000, y + 50000))
    top.shapes(layers["text"]).insert(pya.Text(label, pya.Trans(x + 65000, y + 25000)))
    x += 110000 + 21000 * len(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", "40")
view.set_config("text-color", "#000000")
view.active_cellview()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for number, (kind, (fill, frame, pattern, label)) in enumerate(styles.items(), 1):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    if kind == "region":
        props.width = 3
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 2400, 660)
