# Layout picture by unit from the boxes that dump_boxes.py wrote (KLayout Python)
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

boxes_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900

with open(boxes_path) as handle:
    facts = json.load(handle)
die = db.DBox(*facts["die"])

# Unit colours, in drawing order (top level first, under the units)
UNITS = {
    "top": 0xb0b0b0, "u_ingest": 0x1f77b4, "u_syndrome": 0x17becf, "u_bm": 0x2ca02c,
    "u_nested": 0xbcbd22, "u_chien": 0xd62728, "u_sched": 0x9467bd, "u_output": 0xff7f0e,
    "u_wbuf": 0x8c564b, "arbiters": 0xe377c2,
}
NAMED_UNITS = ("u_chien", "u_bm", "u_nested", "u_syndrome", "u_output", "u_sched", "u_ingest", "u_wbuf")


def group(unit):
    if unit in UNITS:
        return unit
    return "arbiters" if unit.endswith("_arb") else "top"


# Text about 12 pixels high whatever the width. The stick font's capitals are
# 0.7 um high at magnification 1.
margin = 1.0
text_mag = 12 / (0.7 * width_px / (die.width() + 2 * margin))
pad = 0.25 * text_mag
glyph = db.TextGenerator.default_generator()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bch_decoder")
styles = []


def layer(name, **style):
    number = len(styles) + 1
    styles.append((number, name, style))
    return top.shapes(layout.layer(number, 0))


# Layers, each drawn over the ones made before it
die_layer = layer("die", frame_color=0x000000, dither_pattern=1)
unit_layers = {unit: layer(unit, fill_color=colour, frame_color=colour, dither_pattern=0)
               for unit, colour in UNITS.items()}
bank_layer = layer("bank", fill_color=0x303030, frame_color=0x000000, dither_pattern=0)
memory_layer = layer("memory", fill_color=0xffffff, frame_color=0x000000, dither_pattern=0, width=2)
memory_hatch = layer("memory hatch", fill_color=0x808080, frame_color=0x000000, dither_pattern=5, width=2)
region_layer = layer("region", frame_color=0x000000, dither_pattern=1, width=3)
corridor_layer = layer("corridor", frame_color=0x000000, dither_pattern=1, width=3, line_style=2)
backdrop_layer = layer("backdrop", fill_color=0xffffff, frame_color=0xffffff, dither_pattern=0)
text_layer = layer("text", fill_color=0x000000, frame_color=0x000000, dither_pattern=0)
light_text_layer = layer("light text", fill_color=0xffffff, frame_color=0xffffff, dither_pattern=0)

die_layer.insert(die)


def text(string, angle=0):
    """Text as polygons with its lower-left corner at the origin."""
    region = glyph.text(string, layout.dbu, text_mag)
    region.transform(db.ICplxTrans(1, angle, False, 0, 0))
    box = region.bbox()
    return region.moved(-box.left, -box.bottom)


def label(string, centre, angle=0, light=False):
    """Text centred on a point, on a white backdrop unless light; returns the box it takes."""
    region = text(string, angle)
    middle = region.bbox().center()
    region.move(round(centre.x / layout.dbu) - middle.x, round(centre.y / layout.dbu) - middle.y)
    box = region.bbox().to_dtype(layout.dbu).enlarged(pad, pad)
    if not light:
        backdrop_layer.insert(box)
    (light_text_layer if light else text_layer).insert(region)
    return box


# Cells by unit. The gaps between neighbouring cells of a unit are closed,
# so that each unit reads as an area at README size.
cells = {unit: db.Region() for unit in UNITS}
for unit, x0, y0, x1, y1 in facts["instances"]:
    cells[group(unit)].insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
gap = round(0.4 / layout.dbu)
for unit, region in cells.items():
    unit_layers[unit].insert(region.sized(gap).sized(-gap))

# Word-buffer banks dark, smaller memories hatched
taken = []
for macro in facts["macros"]:
    box = db.DBox(*macro["box"])
    taken.append(box)
    if macro["master"] == "fakeram_256x64":
        bank_layer.insert(box)
        index = re.search(r"bank(\d+)", macro["name"])
        label(f"B{index.group(1)}" if index else "B", box.center(), light=True)
        continue
    memory_layer.insert(box)
    memory_hatch.insert(box)
    short = macro["name"].split(".")[0].removeprefix("u_").replace("_ram", "").replace("errpos", "pos")
    angle = 90 if box.height() > 2 * box.width() else 0
    taken.append(label(short, box.center(), angle))

# Chien region and the corridor south of it
chien = db.DBox(*facts["regions"]["chien_region"])
corridor = db.DBox(*facts["regions"]["south_corridor"])
region_layer.insert(chien)
corridor_layer.insert(corridor)
taken.append(label("Chien region", db.DPoint(chien.center().x, chien.top - 1.2 * text_mag)))
taken.append(label("south corridor", corridor.center()))

# Cell area of each unit on a half-micron grid, with the boxes that a name
# must keep off
step = 0.5
rows = int(die.height() / step) + 1
columns = int(die.width() / step) + 1
area = {unit: numpy.zeros((rows, columns)) for unit in UNITS}
for unit, x0, y0, x1, y1 in facts["instances"]:
    row = int(((y0 + y1) / 2 - die.bottom) / step)
    column = int(((x0 + x1) / 2 - die.left) / step)
    area[group(unit)][row, column] += (x1 - x0) * (y1 - y0)
blocked = numpy.zeros((rows, columns))


def block(box):
    row0 = max(0, int((box.bottom - die.bottom) / step))
    row1 = max(0, int((box.top - die.bottom) / step) + 1)
    column0 = max(0, int((box.left - die.left) / step))
    column1 = max(0, int((box.right - die.left) / step) + 1)
    blocked[row0:row1, column0:column1] = 1


for box in taken:
    block(box)
for outline in (chien, corridor):
    for edge in db.DPolygon(outline).each_edge():
        block(edge.bbox().enlarged(0.5, 0.5))


def window_sums(grid, height, width):
    """Sum of the grid over every window of height by width bins."""
    table = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    table[1:, 1:] = grid.cumsum(0).cumsum(1)
    return table[height:, width:] - table[:-height, width:] - table[height:, :-width] + table[:-height, :-width]


def place_name(unit, angle):
    """Best fill of the unit under its name, and where the name then goes."""
    size = text(unit, angle).bbox().to_dtype(layout.dbu).enlarged(2 * pad, 2 * pad)
    height = int(size.height() / step) + 1
    width = int(size.width() / step) + 1
    fill = window_sums(area[unit], height, width) / (height * width * step * step)
    fill[window_sums(blocked, height, width) > 0] = -1
    best = fill.max()

    # Of the windows nearly as full as the best, the one nearest the unit's
    # centre of area, so that the name sits on the unit's main part
    weight = area[unit]
    row_index, column_index = numpy.indices(weight.shape)
    centre_row = (row_index * weight).sum() / weight.sum()
    centre_column = (column_index * weight).sum() / weight.sum()
    row_index, column_index = numpy.indices(fill.shape)
    distance = numpy.hypot(row_index + height / 2 - centre_row, column_index + width / 2 - centre_column)
    row, column = numpy.unravel_index(numpy.argmin(numpy.where(fill >= 0.85 * best, distance, numpy.inf)), fill.shape)
    return best, db.DPoint(die.left + (column + width / 2) * step, die.bottom + (row + height / 2) * step)


# Unit names read across where they fit, and upright on narrow units such as
# the bank channels of u_wbuf. A unit that fills less than 30% of the box
# under its name is left to the legend.
for unit in NAMED_UNITS:
    if area[unit].sum() == 0:
        continue
    fill, centre = place_name(unit, 0)
    angle = 0
    if fill < 0.5:
        upright_fill, upright_centre = place_name(unit, 90)
        if upright_fill > fill:
            fill, centre, angle = upright_fill, upright_centre, 90
    if fill >= 0.3:
        block(label(unit, centre, angle))

# Legend under the die, in as many columns as fit
entries = [(unit, unit_layers[unit]) for unit in list(UNITS)[1:] + ["top"]]
entries += [("256x64 bank", bank_layer), ("small memory", memory_layer), ("Chien region", region_layer),
            ("south corridor", corridor_layer)]
swatch = db.DBox(0, 0, 1.6 * text_mag, 1.0 * text_mag)
entry_widths = [text(name).bbox().to_dtype(layout.dbu).width() + 3.7 * text_mag for name, _ in entries]
for per_row in range(len(entries), 0, -1):
    column_widths = [max(entry_widths[column::per_row]) for column in range(per_row)]
    if sum(column_widths) <= die.width() + 1.5 * text_mag:
        break
row_height = 2.2 * text_mag
for index, (name, shapes) in enumerate(entries):
    x = die.left + sum(column_widths[:index % per_row])
    y = die.bottom - (index // per_row + 1) * row_height
    shapes.insert(swatch.moved(x, y))
    if shapes is memory_layer:
        memory_hatch.insert(swatch.moved(x, y))
    text_layer.insert(text(name).moved(round((x + 2.2 * text_mag) / layout.dbu), round(y / layout.dbu)))
legend_bottom = die.bottom - ((len(entries) + per_row - 1) // per_row) * row_height - 0.5 * text_mag

# Image
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, name, style in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.name = name
    for key, value in style.items():
        setattr(props, key, value)
    view.insert_layer(view.end_layers(), props)
view.max_hier()

frame = db.DBox(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, frame, False)
