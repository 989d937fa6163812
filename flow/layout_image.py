import os

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image_with_options(image, 1200, 620, 0, 0, 0, pya.DBox(), False)
print("layout_image: %s, %d bytes" % (image, os.path.getsize(image)))
