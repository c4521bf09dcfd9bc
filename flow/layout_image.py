import pya

# Run as: klayout -zz -r flow/layout_image.py -rd def_file=... -rd lef_files="..." -rd image=...
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")

# LAYERS
# Cell outlines filled, power straps and pins drawn over them, signal metal and
# rails left out so that the placement can be read.
styles = {
    "OUTLINE": (0x2060a0, 0x2060a0, 1),
    "PLACEMENT_BLK": (0x808080, 0x808080, 5),
    "Metal5": (0xc08030, 0xc08030, 1),
    "TopMetal1": (0xb03030, 0xb03030, 1),
    "TopMetal1.PIN": (0xb03030, 0xb03030, 1),
    "TopMetal2": (0x30a030, 0x30a030, 1),
    "TopMetal2.PIN": (0x30a030, 0x30a030, 1),
    "Metal2.PIN": (0x000000, 0x000000, 0),
    "Metal3.PIN": (0x000000, 0x000000, 0),
    "Metal4.PIN": (0x000000, 0x000000, 0),
    "Metal5.PIN": (0x000000, 0x000000, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    if name in styles:
        frame, fill, dither = styles[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.visible = True
    else:
        properties.visible = False
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(image, 1600, int(1600 * box.height() / box.width()))
