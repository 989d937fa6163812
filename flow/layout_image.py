import os

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.max_hier()

# cells to point out, from a table with x_um and y_um columns, drawn as
# squares of 40 um on a layer of their own
if "marks" in globals():
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    layer = layout.layer(pya.LayerInfo(1000, 0, "marks"))
    with open(marks) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            x = float(row["x_um"]) / layout.dbu
            y = float(row["y_um"]) / layout.dbu
            half = 20.0 / layout.dbu
            top.shapes(layer).insert(pya.Box(x - half, y - half, x + half, y + half))
    props = pya.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.fill_color = 0xFFFFFF
    props.frame_color = 0xFFFFFF
    props.dither_pattern = 1
    props.width = 3
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image_with_options(image, 1200, 620, 0, 0, 0, pya.DBox(), False)
print("layout_image: %s, %d bytes" % (image, os.path.getsize(image)))
