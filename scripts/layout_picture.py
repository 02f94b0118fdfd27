# Draws a placed or routed database as a small PNG, cells coloured by unit: klayout -zz -r scripts/layout_picture.py
# with BOXES (from scripts/layout_boxes.tcl) and PNG set in the environment.
import os
import pya

colours = {
    "u_basis": "#1f77b4", "u_regressor": "#17becf", "u_lane0": "#2ca02c", "u_lane1": "#98df8a",
    "u_bank": "#bcbd22", "u_output": "#8c564b", "u_rls": "#d62728", "u_cache": "#9467bd",
    "u_regs": "#ff7f0e", "u_bridge": "#ff7f0e", "u_ahb": "#ff7f0e", "u_core_rst_sync": "#ff7f0e",
    "u_ahb_rst_sync": "#ff7f0e",
    "u_snap0": "#e7969c", "u_snap1": "#e7969c", "u_snap2": "#e7969c", "u_snap3": "#e7969c",
    "u_pmat": "#f7b6d2", "u_csnap": "#c49c94", "clock": "#000000", "macro": "#404040", "other": "#c7c7c7",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
numbers = {name: index + 1 for index, name in enumerate(colours)}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        unit, x0, y0, x1, y1 = line.split()[:5]
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        top.shapes(layers.get(unit, layers["other"])).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for name, layer in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{numbers[name]}/0"
    props.fill_color = int(colours[name][1:], 16)
    props.frame_color = int(colours[name][1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 900, 610)
