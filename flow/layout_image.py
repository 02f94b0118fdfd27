import os

import pya

# Variables from the command line: gds, png, width
layout_view = pya.LayoutView()
layout_view.load_layout(gds, True)
properties = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp")
layout_view.load_layer_props(properties)
layout_view.max_hier()
layout_view.zoom_fit()

box = layout_view.active_cellview().cell.dbbox()
pixels = int(width)
layout_view.save_image(png, pixels, int(pixels * box.height() / box.width()))
