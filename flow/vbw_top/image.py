# ----------------------------------------------------------------------------
# image.py : layout picture from image.tcl's rectangles, for klayout -zz
# ----------------------------------------------------------------------------

import os
import pya

# Kind, fill colour, frame colour, drawing order
styles = {
    "die":   (0xffffff, 0x000000, 0),
    "slice": (0xd8d8e8, 0x4040a0, 1),
    "row":   (0xf4f4f4, 0xf4f4f4, 2),
    "cell":  (0x30a030, 0x30a030, 3),
    "flop":  (0xd04020, 0xd04020, 4),
    "pin":   (0x000000, 0x000000, 5),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vbw_top")
layers = {kind: layout.layer(order, 0) for kind, (_, _, order) in styles.items()}
with open(os.environ["TOP_IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        box = pya.Box(x0, y0, x1, y1)
        if kind == "pin":
            box = box.enlarged(1500)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "vbw_top"
for kind, (fill, frame, order) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{order}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["TOP_IMAGE"], 1400, 720)
