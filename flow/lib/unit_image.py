import re
import sys
from collections import Counter, defaultdict
import klayout.db as db
import klayout.lay as lay

kind, def_file, image_file, *lef_files = sys.argv[1:]
width = 1200


def read_lefs(paths):
    sizes, outputs, shapes = {}, defaultdict(set), {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "RECT" and pin and (macro, pin) not in shapes:
                shapes[macro, pin] = [float(value) for value in words[-5:-1]]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs, shapes


# components, pins and the connections and routed wires of each net, in DEF units
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    pins = {name: (int(x), int(y)) for name, x, y in re.findall(r"- (\S+) \+ NET[^;]*?\+ PLACED \( (-?\d+) (-?\d+) \)", section)}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = []
    for block in section.split("\n    - ")[1:]:
        head, _, rest = block.partition("+")
        name = head.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets.append((name, connections, "+ USE CLOCK" in block, "+" + rest))
    return scale, die, components, pins, nets


def routed_segments(routing):
    segments = []
    for piece in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        points, last = [], None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if len(points) > 1:
            segments.append(points)
    return segments


def outline(component, sizes, scale):
    master, x, y, orient = component
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return db.Box(x, y, x + round(w * scale), y + round(h * scale))


sizes, outputs, pin_shapes = read_lefs(lef_files)
scale, die, components, pins, nets = read_def(def_file)
macros = {name: c for name, c in components.items() if c[0].startswith("RM_IHPSG13_") or c[0] == "ldec_group"}
cells = {name: c for name, c in components.items() if c[0].startswith("sg13g2_") and "fill" not in c[0] and "decap" not in c[0]}

# units by the instance's hierarchy prefix
if "ldec_group" in {c[0] for c in components.values()}:
    units = [
        ("g_lane[n].u_gatherer", r"g_lane\[\d+\]\.u_gatherer\.", 0x3182ce),
        ("g_lane[n].g_hop[n]", r"g_lane\[\d+\]\.g_hop\[", 0x63b3ed),
        ("g_lane[n].u_slice", r"g_lane\[\d+\]\.u_slice\.", 0x2c5282),
        ("u_packer", r"u_packer\.", 0xd69e2e),
        ("u_block_buffer", r"u_block_buffer\.", 0x38a169),
        ("u_host_output", r"u_host_output\.", 0xe53e3e),
        ("u_busy_control", r"u_busy_control\.", 0xd53f8c),
        ("register ring", r"(u_ring_node|u_reg_bridge|u_top_regs)\.", 0x805ad5),
    ]
else:
    units = [(f"g_link[{n}]", rf"g_link\[{n}\]\.", colour) for n, colour in
             enumerate((0x3182ce, 0x63b3ed, 0x2c5282, 0x319795, 0x4fd1c5, 0x285e61))]
    units += [
        ("u_stitch", r"u_stitch\.", 0xd69e2e),
        ("u_page_buffer", r"u_page_buffer\.", 0x38a169),
        ("u_egress", r"u_egress\.", 0xe53e3e),
        ("u_regs", r"u_regs\.", 0xd53f8c),
        ("register ring", r"(u_ring_node|u_reg_bridge)\.", 0x805ad5),
    ]
clock_cell = re.compile(r"(clkbuf|clock_|delaybuf|channel_clock)")
labels = {}
for name in cells:
    if clock_cell.match(name):
        labels[name] = "clock tree"
        continue
    for unit, pattern, _ in units:
        if re.match(pattern, name):
            labels[name] = unit
            break

# Most cells keep no hierarchy in their names after synthesis and repair. Each takes the unit that most
# of its neighbours on small nets have, round by round; wide nets (clocks, resets, scan enable) give no vote.
neighbours = defaultdict(list)
for name, connections, is_clock, _ in nets:
    members = [inst for inst, _ in connections if inst in cells]
    if is_clock or len(members) > 24:
        continue
    prefix = next((unit for unit, pattern, _ in units if re.match(pattern, name)), None)
    for member in members:
        neighbours[member].extend(other for other in members if other != member)
        if prefix:
            neighbours[member].extend(["=" + prefix] * 2)
for _ in range(40):
    found = {}
    for name in cells:
        if name in labels:
            continue
        votes = Counter(labels.get(other) for other in neighbours[name] if not other.startswith("=") and labels.get(other) not in (None, "clock tree"))
        votes.update(other[1:] for other in neighbours[name] if other.startswith("="))
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    labels.update(found)

colours = {unit: colour for unit, _, colour in units}
colours["clock tree"] = 0x1a202c
colours["other"] = 0xa0aec0

picture = db.Layout()
picture.dbu = 1 / scale
canvas = picture.create_cell("picture")
die_box = db.Box(*die)
drawing = []


def layer(region, colour, frame=None, pattern=0, line_width=1):
    drawing.append((region, colour, frame if frame is not None else colour, pattern, line_width))


def legend_text(text, x, y, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, picture.dbu, height / generator.dheight() * picture.dbu).moved(x, y)


# the legend sits below a wide die and beside a tall one
wide = die_box.width() > die_box.height()
entries = []
layer(db.Region(die_box), 0xffffff, 0x000000)

if kind == "units":
    regions = defaultdict(db.Region)
    for name, component in cells.items():
        regions[labels.get(name, "other")].insert(outline(component, sizes, scale))
    for unit in [u for u, _, _ in units] + ["clock tree", "other"]:
        if unit in regions:
            layer(regions[unit].merged(), colours[unit])
            entries.append((unit, colours[unit], "fill", sum(1 for n in cells if labels.get(n, "other") == unit)))
    layer(db.Region([outline(c, sizes, scale) for c in macros.values()]), 0xe2e8f0, 0x000000, 0, 2)
    entries.append(("SRAM" if not wide else "partition, SRAM", 0x000000, "outline", None))
else:
    # the clk tree from its pin, net by net, each coloured by its depth in the tree
    net_of = {}
    loads = defaultdict(list)
    clock_nets = {name for name, _, is_clock, _ in nets if is_clock}
    for name, connections, is_clock, routing in nets:
        for inst, pin in connections:
            if inst in components and pin in outputs.get(components[inst][0], ()):
                net_of[inst] = name
        loads[name] = [inst for inst, _ in connections if inst in components]
    routing_of = {name: routing for name, _, _, routing in nets}
    depth, frontier, buffers = {"clk": 0}, ["clk"], {}
    while frontier:
        following = []
        for net in frontier:
            for inst in loads[net]:
                master = components[inst][0]
                if net_of.get(inst) in clock_nets and net_of[inst] not in depth and master.startswith("sg13g2_"):
                    depth[net_of[inst]] = depth[net] + 1
                    buffers[inst] = depth[net]
                    following.append(net_of[inst])
        frontier = following
    palette = (0x1a365d, 0x3182ce, 0x38a169, 0xd69e2e, 0xe53e3e, 0x805ad5)
    band = max(1, (max(depth.values()) + len(palette)) // len(palette))
    wires = defaultdict(db.Region)
    for net, level in depth.items():
        for points in routed_segments(routing_of[net]):
            wires[min(level // band, len(palette) - 1)].insert(db.Path([db.Point(*p) for p in points], round(3 * scale)))
    layer(db.Region([outline(c, sizes, scale) for c in macros.values()]), 0xe2e8f0, 0x4a5568, 0, 2)
    for index in sorted(wires):
        first, last = index * band, min((index + 1) * band - 1, max(depth.values()))
        layer(wires[index].merged(), palette[index])
        entries.append((f"depth {first}" + (f" to {last}" if last > first else ""), palette[index], "fill", None))
    marks = db.Region()
    mark = round(die_box.width() / 1000)
    for inst in buffers:
        box = outline(components[inst], sizes, scale)
        marks.insert(db.Box(box.center().x - mark, box.center().y - mark, box.center().x + mark, box.center().y + mark))
    layer(marks, 0x000000, 0x000000, 1)
    entries.append((f"{len(buffers)} clock buffers and gates", 0x000000, "mark", None))
    partition_pins = db.Region()
    for component in macros.values():
        if (component[0], "clk") in pin_shapes:
            left, bottom, right, top = pin_shapes[component[0], "clk"]
            x = component[1] + round((left + right) / 2 * scale)
            y = component[2] + round((bottom + top) / 2 * scale)
            partition_pins.insert(db.Box(x - mark * 3, y - mark * 3, x + mark * 3, y + mark * 3))
    layer(partition_pins, 0xdd6b20)
    entries.append(("partition clk pin", 0xdd6b20, "fill", None))
    x, y = pins["clk"]
    layer(db.Region(db.Box(x - mark * 4, y - mark * 4, x + mark * 4, y + mark * 4)), 0x000000)
    entries.append(("clk pin", 0x000000, "fill", None))
    entries.append(("partition, SRAM", 0x4a5568, "outline", None))

# partition names
texts = db.Region()
for name, component in macros.items():
    if component[0] == "ldec_group":
        box = outline(component, sizes, scale)
        size = box.width() / 12
        texts += legend_text(name, round(box.center().x - size * 0.75 * len(name) / 2), round(box.center().y - size / 2), size)

# legend
unit = (die_box.width() / 110) if wide else (die_box.height() / 60)
height = unit * 0.9
if wide:
    columns = 4
    origin = db.Point(die_box.left, die_box.bottom - unit * 1.5)
    step_x, step_y = die_box.width() / columns, -unit * 1.7
else:
    columns = 1
    origin = db.Point(die_box.right + unit * 2, die_box.top - unit * 1.5)
    step_x, step_y = 0, -unit * 1.8
for index, (label, colour, style, count) in enumerate(entries):
    x = origin.x + (index % columns) * step_x
    y = origin.y + (index // columns) * step_y
    swatch = db.Box(round(x), round(y - height), round(x + unit * 1.6), round(y))
    fill = {"fill": colour, "outline": 0xe2e8f0, "mark": 0xffffff}[style]
    layer(db.Region(swatch), fill, colour, 0, 2)
    texts += legend_text(label + (f" ({count})" if count else ""), round(x + unit * 2.2), round(y - height), height)
layer(texts, 0x000000)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (region, fill, frame, pattern, line_width) in enumerate(drawing, start=1):
    canvas.shapes(picture.layer(number, 0)).insert(region)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = canvas.dbbox().enlarged(die_box.width() * picture.dbu / 150)
view.zoom_box(box)
height_px = round(width * box.height() / box.width())
view.save_image(image_file, width, height_px)
