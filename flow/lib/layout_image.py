import os
import sys
import klayout.db as db
import klayout.lay as lay

def_file, image_file, *lef_files = sys.argv[1:]
width = 800

# read the placed DEF on its LEF views. Relative LEF paths count from the DEF's folder, and the
# options are copies, so they are set back whole.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}

# standard cells and macros by their outlines; vias are cells too, and are left out
cells = db.Region()
macros = db.Region()
for inst in top.each_inst():
    outline = db.Region(inst.bbox())
    if layout.cell(inst.cell_index).name.startswith("sg13g2_"):
        cells += outline
    elif outline.area() * layout.dbu ** 2 > 5000:
        macros += outline

# later entries are drawn over earlier ones; grid wires narrower than a pixel would hide the cells, so they are left out
pixel = round(top.bbox().width() / width)
drawing = [
    (db.Region(top.bbox()), 0x000000, 1),
    (cells.merged(), 0xa0aec0, 0),
    (macros, 0x4a5568, 0),
]
for name, colour in (("Metal5", 0xdd6b20), ("TopMetal1", 0x3182ce), ("TopMetal2", 0x38a169)):
    if name in layers:
        wires = [shape for shape in db.Region(top.shapes(layers[name])).each() if min(shape.bbox().width(), shape.bbox().height()) >= pixel]
        drawing.append((db.Region(wires), colour, 0))

picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (region, colour, pattern) in enumerate(drawing, start=1):
    canvas.shapes(picture.layer(number, 0)).insert(region)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = canvas.dbbox()
view.zoom_box(box)
view.save_image(image_file, width, round(width * box.height() / box.width()))
