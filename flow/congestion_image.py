import csv
import pya

# Run as: klayout -zz -r flow/congestion_image.py -rd heatmap=... -rd macros=... -rd image=...
# The heat map is openroad's dump (x0,y0,x1,y1,value in %); macros one box a
# line as x0,y0,x1,y1 in um.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")

# COLOUR SCALE
# Tiles by usage in steps of 10 %, from blue to red; a tile at 100 % or more
# is overflowed and drawn dark red.
colours = [0x2040c0, 0x2070d0, 0x20a0c0, 0x20b080, 0x50c040, 0xa0d020, 0xf0d020, 0xf0a020, 0xf06020, 0xe02020, 0x800000]
bins = [layout.layer(100 + index, 0) for index in range(len(colours))]
outline = layout.layer(200, 0)


def to_box(x0, y0, x1, y1):
    return pya.DBox(float(x0), float(y0), float(x1), float(y1))


with open(heatmap) as data:
    rows = list(csv.reader(data))[1:]
die = pya.DBox()
for x0, y0, x1, y1, value in rows:
    box = to_box(x0, y0, x1, y1)
    die += box
    index = min(int(float(value) // 10), len(colours) - 1)
    top.shapes(bins[index]).insert(box)

with open(macros) as data:
    for line in data:
        if line.strip():
            top.shapes(outline).insert(to_box(*line.split(",")))

# LEGEND
# A column of swatches right of the die, labelled with their lower bound.
step = die.height() / (len(colours) + 2)
for index, colour in enumerate(colours):
    y0 = die.bottom + (index + 1) * step
    swatch = pya.DBox(die.right + 20, y0, die.right + 20 + step, y0 + step * 0.8)
    top.shapes(bins[index]).insert(swatch)
    label = ">= 100 %" if index == len(colours) - 1 else "%d %%" % (index * 10)
    text = pya.DText(label, swatch.right + 10, swatch.center().y)
    text.size = step * 0.4
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(outline).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("grid-visible", "false")
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = layout.get_info(properties.layer_index()).layer
    if number == 200:
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 2
    else:
        colour = colours[number - 100]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
    layer.next()

view.max_hier()
# The labels' extent is not in the cell's box: room for them is added.
box = top.dbbox() + pya.DPoint(die.right + 40 + step * 4, die.top)
view.zoom_box(box.enlarged(10, 10))
view.save_image(image, 1600, int(1600 * box.height() / box.width()))
