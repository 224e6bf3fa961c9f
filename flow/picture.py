import re
import sys

import pya

# INPUTS
def_file = globals()["def"]
lef_files = lefs.split()
block_master = globals().get("blocks", "")
memory_master = globals().get("memories", "")
clock_rule = globals().get("clock_rule", "")
gate_pin = globals().get("gate_pin", "")
clock_pins = globals().get("clock_pins", "").split()
spare_prefix = globals().get("spares", "")
used_file = globals().get("used", "")
image_width = int(globals().get("width", "1400"))
hidden_layers = {"M8", "M9"}  # supplies only


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


# MACRO SIZES
sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))

# DEF
# Statements are split at ';' within each section. Only the die, components, pins
# and the routing of the regular nets are read, so supplies never show.
def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
        if words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield words
            words = []


def unescape(name):
    return name.replace("\\", "")


with open(def_file) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {def_file}")
    return match.group(1).splitlines()


components = {}
for words in statements(section("COMPONENTS")):
    if not words or words[0] != "-":
        continue
    name, master = unescape(words[1]), words[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            components[name] = (master, int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])

pins = {}
for words in statements(section("PINS")):
    if not words or words[0] != "-":
        continue
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            pins[words[1]] = (int(words[at + 2]) / units, int(words[at + 3]) / units)

# Each wire is kept as the box of its centre line, in um. Vias, patches and lone
# points are left out.
wires = []
clock_wires = []
clock_nets = []
gate_names = []
for words in statements(section("NETS")):
    if not words or words[0] != "-":
        continue
    name = words[1]
    end = words.index("+") if "+" in words else len(words)
    connections = words[2:end]
    for index in range(len(connections)):
        if gate_pin and connections[index] == gate_pin:
            gate_names.append(unescape(connections[index - 1]))
    rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else ""
    use = words[words.index("USE") + 1] if "USE" in words else ""
    is_clock = rule == clock_rule if clock_rule else use == "CLOCK"
    if is_clock:
        clock_nets.append(name)
    target = clock_wires if is_clock else wires
    layer = None
    previous = None
    index = end
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            previous = None
            index += 2
        elif word == "(" and layer is not None:
            x = previous[0] if words[index + 1] == "*" else int(words[index + 1]) / units
            y = previous[1] if words[index + 2] == "*" else int(words[index + 2]) / units
            if previous is not None and layer not in hidden_layers:
                target.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
            previous = (x, y)
            index = words.index(")", index) + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
            index += 1
        else:
            index += 1

# KINDS
def outline(name):
    master, x, y, orient = components[name]
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


blocks = sorted(name for name, value in components.items() if value[0] == block_master) if block_master else []
memories = sorted(name for name, value in components.items() if value[0] == memory_master) if memory_master else []
gates = sorted(set(gate_names))
islands = {}
for name in components:
    match = re.match(rf"{re.escape(spare_prefix)}(\d+)_", name) if spare_prefix else None
    if match:
        islands.setdefault(int(match.group(1)), []).append(name)
# A fix's plan names the spares that it uses: their islands are framed apart
used = set()
if used_file:
    used = set(re.findall(r"\bspare_\d+_\d+\b", open(used_file).read()))
    if not used:
        fail(f"{used_file} names no spare")
    if not used <= set(components):
        fail(f"{used_file} names spares that the layout lacks")
used_islands = {index for index, names in islands.items() if used & set(names)}
if block_master and not blocks:
    fail(f"no instance of {block_master}")
if memory_master and not memories:
    fail(f"no instance of {memory_master}")
if gate_pin and not gates:
    fail(f"no cell with a {gate_pin} pin")
if not clock_nets:
    fail(f"no net with {'the rule ' + clock_rule if clock_rule else 'USE CLOCK'}")
print(f"picture: {len(blocks)} partitions, {len(memories)} SRAMs, {len(gates)} clock gates, "
      f"{len(clock_nets)} highlighted clock nets, {len(wires)} other wires"
      + (f", {len(islands)} spare islands" if spare_prefix else "")
      + (f", {len(used)} spares used in {len(used_islands)} of them" if used_file else ""))

# LAYOUT
# Every kind goes on a layer of its own, in um, and the layers are drawn in this
# order. Fills lie under the routing and outlines over it, so the top's wires that
# cross a partition or an SRAM still show.
styles = {
    "die": dict(frame_color=0x505050, dither_pattern=1, width=2),
    "partition": dict(frame_color=0xe8eef8, fill_color=0xe8eef8, dither_pattern=0),
    "routing": dict(frame_color=0xd2d2d2, fill_color=0xd2d2d2, dither_pattern=0),
    "sram": dict(frame_color=0xc9e6c0, fill_color=0xc9e6c0, dither_pattern=0),
    "partition outline": dict(frame_color=0x1f3f7a, dither_pattern=1, width=2),
    "sram outline": dict(frame_color=0x1b6e20, dither_pattern=1, width=2),
    "label": dict(frame_color=0x1f3f7a, fill_color=0x1f3f7a, dither_pattern=0),
    "clock": dict(frame_color=0xd7191c, fill_color=0xd7191c, dither_pattern=0),
    "clock label": dict(frame_color=0xd7191c, fill_color=0xd7191c, dither_pattern=0),
    "spare": dict(frame_color=0x7b1fa2, fill_color=0x7b1fa2, dither_pattern=0),
    "spare outline": dict(frame_color=0x7b1fa2, dither_pattern=1, width=2),
    "used outline": dict(frame_color=0xe65100, dither_pattern=1, width=4),
    "spare label": dict(frame_color=0x7b1fa2, fill_color=0x7b1fa2, dither_pattern=0),
    "gate": dict(frame_color=0x000000, fill_color=0xf5a300, dither_pattern=0, width=2),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(styles)}


def shapes(name):
    return top.shapes(layers[name])


die_box = pya.DBox(*die)
shapes("die").insert(die_box)

for box in wires:
    shapes("routing").insert(pya.DBox(*box).enlarged(0.05, 0.05))

# Labels are drawn as polygons in KLayout's own font, so they scale with the image.
font = pya.TextGenerator.default_generator()


def label(layer, text, position, height, align="centre"):
    region = font.text(text, layout.dbu, height / font.dheight())
    box = region.bbox()
    x = round(position.x / layout.dbu)
    y = round(position.y / layout.dbu)
    shift = pya.Vector(x - (box.left if align == "left" else box.center().x), y - box.center().y)
    shapes(layer).insert(region.moved(shift))


for name in blocks:
    box = outline(name)
    shapes("partition").insert(box)
    shapes("partition outline").insert(box)
    index = re.search(r"\[(\d+)\]", name)
    label("label", f"{block_master} {index.group(1) if index else name}", box.center(), 9.0)

for name in memories:
    box = outline(name)
    shapes("sram").insert(box)
    shapes("sram outline").insert(box)

# Clock wires and gates are drawn far wider than they are, to show at README size.
pixel = (die_box.width() + 4.0) / image_width
for box in clock_wires:
    shapes("clock").insert(pya.DBox(*box).enlarged(4.5 * pixel, 4.5 * pixel))

marker = 9 * pixel
for name in gates:
    centre = outline(name).center()
    shapes("gate").insert(pya.DBox(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))

# Spare cells are filled, and each island is framed a few pixels wide of its cells
# and numbered above its frame.
for index, names in sorted(islands.items()):
    island = pya.DBox()
    for name in names:
        box = outline(name)
        shapes("spare").insert(box)
        island += box
    island = island.enlarged(3 * pixel, 3 * pixel)
    shapes("used outline" if index in used_islands else "spare outline").insert(island)
    height = 12 * pixel
    label("spare label", str(index), pya.DPoint(island.left, island.top + height), height, "left")

# Each clock pin is named beside its pin, inside the die.
for pin in clock_pins:
    if pin not in pins:
        fail(f"no pin {pin}")
    x, y = pins[pin]
    height = 18 * pixel
    inward = -1 if y > die_box.center().y + die_box.height() / 4 else 1
    label("clock label", pin, pya.DPoint(x + height, y + inward * height), height, "left")

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, style in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    for key, value in style.items():
        setattr(properties, key, value)
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

frame = die_box.enlarged(2.0, 2.0)
image_height = round(image_width * frame.height() / frame.width())
view.save_image_with_options(out, image_width, image_height, 0, 2, 0, frame, False)
print(f"picture: {out}, {image_width} by {image_height} pixels")
