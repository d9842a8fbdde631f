# Layout picture by unit from the boxes that dump_boxes.py wrote (KLayout Python)
import json
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 800

with open(boxes_path) as handle:
    facts = json.load(handle)

# unit colours, macros last so that they sit on top
COLOURS = {
    "u_ingest": 0x1f77b4, "u_syndrome": 0x17becf, "u_bm": 0x2ca02c, "u_nested": 0xbcbd22,
    "u_chien": 0xd62728, "u_sched": 0x9467bd, "u_output": 0xff7f0e, "u_wbuf": 0x8c564b,
    "u_synd_arb": 0x7f7f7f, "u_state_arb": 0x7f7f7f, "top": 0xc7c7c7, "macro": 0x404040,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bch_decoder")
layer_of = {}
for number, unit in enumerate(COLOURS):
    layer_of[unit] = layout.layer(number + 1, 0)

outline = layout.layer(100, 0)
die = facts["die"]
top.shapes(outline).insert(db.DBox(*die))
for unit, x0, y0, x1, y1 in facts["instances"]:
    layer = layer_of.get(unit, layer_of["top"])
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

for unit, colour in COLOURS.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(COLOURS).index(unit) + 1}/0"
    props.fill_color = colour
    props.frame_color = colour if unit != "macro" else 0x000000
    props.dither_pattern = 0
    props.name = unit
    view.insert_layer(view.end_layers(), props)

props = lay.LayerPropertiesNode()
props.source = "100/0"
props.frame_color = 0x000000
props.fill_color = 0xffffff
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height_px = int(width_px * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(png_path, width_px, height_px)
