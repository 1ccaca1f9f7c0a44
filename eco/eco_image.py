"""The ECO's new cells on the routed top, around the register node, with 1.0's cells and macros behind them.

usage: eco_image.py START_DEF FINAL_DEF IMAGE LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, final_def, image_file, *lef_files = sys.argv[1:]
width = 1400
margin_um = 60


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif words and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return scale, components


def outline(component, sizes, scale):
    master, x, y, orient = component
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return db.Box(x, y, x + round(w * scale), y + round(h * scale))


sizes = read_sizes(lef_files)
scale, start = read_components(start_def)
_, final = read_components(final_def)
physical = re.compile(r"sg13g2_(fill|decap|antenna)")
added = {name: c for name, c in final.items() if name not in start and not physical.match(c[0])}
removed = {name: c for name, c in start.items() if name not in final and not physical.match(c[0])}
if not added:
    raise SystemExit("eco_image: the final DEF adds no cell")

window = db.Box()
for component in list(added.values()) + list(removed.values()):
    window += outline(component, sizes, scale)
window = window.enlarged(round(margin_um * scale))

picture = db.Layout()
picture.dbu = 1 / scale
canvas = picture.create_cell("picture")
drawing = []


def layer(region, colour, frame=None, pattern=0):
    drawing.append((region, colour, frame if frame is not None else colour, pattern))


kept = db.Region()
macros = db.Region()
for name, component in final.items():
    if name in added or physical.match(component[0]) or component[0] not in sizes:
        continue
    box = outline(component, sizes, scale)
    if not box.overlaps(window):
        continue
    if component[0].startswith("sg13g2_"):
        kept.insert(box)
    else:
        macros.insert(box)
layer(db.Region(window), 0xffffff, 0x000000)
layer(kept & db.Region(window), 0xcbd5e0, 0xa0aec0)
layer(macros & db.Region(window), 0xe2e8f0, 0x4a5568, 1)
layer(db.Region([outline(c, sizes, scale) for c in removed.values()]), 0xffffff, 0x2b6cb0, 1)
joins = db.Region([outline(c, sizes, scale) for n, c in added.items() if n.startswith("eco1_join")])
clock = db.Region([outline(c, sizes, scale) for n, c in added.items() if "peak" in n])
logic = db.Region([outline(c, sizes, scale) for n, c in added.items() if not n.startswith("eco1_join") and "peak" not in n])
layer(logic, 0xe53e3e)
layer(joins, 0xd69e2e)
layer(clock, 0x805ad5)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (region, fill, frame, pattern) in enumerate(drawing, start=1):
    canvas.shapes(picture.layer(number, 0)).insert(region)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(window.left / scale, window.bottom / scale, window.right / scale, window.top / scale))
view.save_image(image_file, width, round(width * window.height() / window.width()))
print(f"eco_image: {len(added)} cells added, {len(removed)} removed, window {window.width() / scale:.0f} x "
      f"{window.height() / scale:.0f} um")
