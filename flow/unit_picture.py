import sys

import klayout.db as db
import klayout.lay as lay

map_file, png_file = sys.argv[1], sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else ""

# units that share a colour family: path units and stage memories by index
colours = {
    "u_llr_ingress": 0x1f77b4, "u_derate_matcher": 0x17becf, "u_channel_buffer": 0x1f77b4,
    "u_infoset_gen": 0x9edae5, "u_tree_sequencer": 0x8c564b, "u_metric_sorter": 0xd62728,
    "u_read_crossbar": 0xff9896, "u_partial_sum_array": 0x2ca02c, "u_info_bit_store": 0x98df8a,
    "u_pointer_table": 0xbcbd22, "u_crc_check": 0x9467bd, "u_cfg_regs": 0x7f7f7f,
    "u_psum_checkpoint": 0x2ca02c, "top": 0xc7c7c7,
}
path_colours = [0xff7f0e, 0xffbb78, 0xe377c2, 0xf7b6d2, 0x8c6d31, 0xbd9e39, 0xe7969c, 0xad494a]

def colour(unit):
    base = unit.split("[")[0]
    if base in ("u_path_unit", "u_stage_memory") and "[" in unit:
        return path_colours[int(unit.split("[")[1].rstrip("]")) % 8]
    return colours.get(base, 0x555555)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
xmax = 0.0
ymax = 0.0
with open(map_file) as lines:
    for line in lines:
        unit, x0, y0, x1, y1 = line.split("\t")
        x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))
        xmax = max(xmax, x1)
        ymax = max(ymax, y1)

# legend to the right of the die
legend = layout.layer(999, 0, "legend")
y = ymax
for unit in sorted(layers):
    top.shapes(layers[unit]).insert(db.DBox(xmax + 6, y - 5, xmax + 12, y))
    top.shapes(legend).insert(db.DText(unit, db.DTrans(xmax + 14, y - 5)))
    y -= 7
if title:
    top.shapes(legend).insert(db.DText(title, db.DTrans(0, ymax + 4)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "units"
for unit, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer_info.layer}/0" if (layer_info := layout.get_info(layer)) else ""
    props.fill_color = colour(unit)
    props.frame_color = colour(unit)
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "999/0"
props.frame_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 640)
