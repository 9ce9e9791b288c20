# Close-up of the ECO's spares and rerouted nets beside the ring node, in KLayout:
# klayout -zz -r eco_picture.py -rd def=FINAL.def -rd lefs=TECH.lef,CELLS.lef -rd spares=spares.txt
#     -rd used=used.txt -rd nets=nets.txt -rd image=OUT.png [-rd run=NAME] [-rd width=1200 -rd height=900]

import re

import pya

# Wire colours by layer, lowest first
WIRE_COLOURS = {"M1": 0x8e44ad, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xe377c2, "M5": 0x17becf}
CELL_COLOUR = 0xb0b0b0
USED_COLOUR = 0xd62728
SPARE_COLOUR = 0xff9f1c
VIA_COLOUR = 0x202020
TEXT_COLOUR = 0x202020

# Wires are drawn at least this wide (um), because M1 to M3 at 18 nm would be under a pixel wide.
MIN_WIRE_WIDTH = 0.06
MARGIN = 3.0

image_width = int(globals().get("width", 1200))
image_height = int(globals().get("height", 900))
def_path = globals()["def"]
run_name = globals().get("run", def_path)

# Library sizes and wire widths
sizes = {}
widths = {}
for path in lefs.split(","):
    macro = layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro, layer = words[1], None
        elif words[:1] == ["LAYER"] and macro is None and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] in (macro, layer):
            macro = layer = None
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])

# Spares of the modules that the patch used
used_path = globals()["used"]
used = {}
for line in open(used_path):
    words = line.split()
    if words and not words[0].startswith("#"):
        used[words[0]] = " ".join(words[1:])
module_of = {}
for line in open(spares):
    words = line.split()
    if words[:1] == ["cell"]:
        module_of[words[2]] = words[1]
touched_modules = {module_of[name] for name in used if name in module_of}
if len(touched_modules) != len({module_of.get(name) for name in used}) or not used:
    raise SystemExit("used spares missing from the spare list")
rerouted = [line.strip() for line in open(nets) if line.strip() and not line.startswith("#")]

# Placement
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = {}
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    cells[name.replace("\\", "")] = pya.DBox(left, bottom, left + width, bottom + height)
missing = [name for name in used if name not in cells]
if missing:
    raise SystemExit("used spares not placed in the DEF: " + " ".join(missing))


# Wires of the rerouted nets
def net_wires(name):
    found = re.search(r"\n\s*- " + re.escape(name) + r"\s(.*?);", text[text.index("\nNETS"):], re.S)
    if not found:
        raise SystemExit("net %s not in the DEF" % name)
    tokens = found.group(1).replace("(", " ( ").replace(")", " ) ").split()
    segments, vias = [], []
    layer, previous, index = None, None, 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer, previous = tokens[index + 1], None
            index += 2
        elif token == "(" and layer:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            point = previous
            if len(values) >= 2:
                x = previous[0] if values[0] == "*" else float(values[0]) / units
                y = previous[1] if values[1] == "*" else float(values[1]) / units
                point = (x, y)
                if previous is not None:
                    segments.append((layer, previous, point))
            previous = point
            index = close + 1
        elif token == "RECT" and previous:
            a, b, c, d = (float(v) / units for v in tokens[index + 2:index + 6])
            segments.append((layer, (previous[0] + a, previous[1] + b), (previous[0] + c, previous[1] + d), "rect"))
            index += 7
        elif token in ("+", "USE", "SIGNAL", "CLOCK", "SOURCE", "TIMING", "WEIGHT", "MASK", "SHAPE", "STYLE",
                       "VIRTUAL", "TAPER", "TAPERRULE", "NONDEFAULTRULE") or layer is None:
            index += 1
        else:
            if previous:
                vias.append(previous)
            index += 1
    return segments, vias


wires = {layer: [] for layer in WIRE_COLOURS}
via_points = []
for name in rerouted:
    segments, vias = net_wires(name)
    for segment in segments:
        if segment[0] not in wires:
            continue
        wires[segment[0]].append(segment)
    via_points += vias

# The view: used spares and the new nets' wires, with a margin, widened to the image's shape
view_box = pya.DBox()
for name in used:
    view_box += cells[name]
for layer in wires:
    for segment in wires[layer]:
        view_box += pya.DBox(pya.DPoint(*segment[1]), pya.DPoint(*segment[2]))
view_box = view_box.enlarged(MARGIN, MARGIN)
legend_width = view_box.width() * 0.4
aspect = image_width / image_height
if (view_box.width() + legend_width) / view_box.height() < aspect:
    grow = (view_box.height() * aspect - view_box.width() - legend_width) / 2
    view_box = view_box.enlarged(grow, 0)
else:
    grow = ((view_box.width() + legend_width) / aspect - view_box.height()) / 2
    view_box = view_box.enlarged(0, grow)
legend_width = view_box.height() * aspect - view_box.width()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text)
die_bottom = float(die.group(2)) / units if die else view_box.bottom
if view_box.bottom < die_bottom:
    view_box = view_box.moved(0, die_bottom - view_box.bottom)

layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("eco_closeup")
layer_numbers = {}


def shapes(key):
    if key not in layer_numbers:
        layer_numbers[key] = layout.layer(len(layer_numbers) + 1, 0)
    return top_cell.shapes(layer_numbers[key])


# Cells in the view
for name, box in cells.items():
    if not box.overlaps(view_box):
        continue
    if name in used:
        key = "used"
    elif module_of.get(name) in touched_modules:
        key = "spare"
    else:
        key = "cell"
    shapes(key).insert(box & view_box)

# Wires and vias
for layer, segments in wires.items():
    width = max(widths.get(layer, 0.0), MIN_WIRE_WIDTH)
    for segment in segments:
        start, end = pya.DPoint(*segment[1]), pya.DPoint(*segment[2])
        if len(segment) == 4:
            box = pya.DBox(start, end)
        else:
            box = pya.DBox(start, end).enlarged(width / 2, width / 2)
        if box.overlaps(view_box):
            shapes(layer).insert(box & view_box)
for x, y in via_points:
    if view_box.contains(pya.DPoint(x, y)):
        shapes("via").insert(pya.DBox(x - 0.04, y - 0.04, x + 0.04, y + 0.04))

# Legend to the right of the view, as boxes and text polygons
generator = pya.TextGenerator.default_generator()
entries = [("used", "used spare"), ("spare", "other spares of " + ", ".join(sorted(touched_modules))),
           ("cell", "placed cell")] + [(layer, layer + " wire") for layer in WIRE_COLOURS] + [("via", "via")]
notes = ["Release 1.4 ECO beside the ring node", "run " + run_name,
         "%d used spares, %d rerouted nets" % (len(used), len(rerouted)),
         "wires drawn at least %.2f um wide" % MIN_WIRE_WIDTH]

# Text height from the longest line that must fit beside its swatch
longest = max(generator.text(words, layout.dbu, 1.0).bbox().width() * layout.dbu
              for words in [e[1] for e in entries] + notes)
line_height = view_box.height() / 26
legend_left = view_box.right + legend_width * 0.06
text_height = min(line_height * 0.55, legend_width * 0.84 / (longest + 2.2))
legend_top = view_box.top - line_height
for row, (key, words) in enumerate(entries):
    y = legend_top - row * line_height
    shapes(key).insert(pya.DBox(legend_left, y - text_height, legend_left + text_height * 1.6, y))
    polygons = generator.text(words, layout.dbu, text_height)
    placed = polygons.moved(int((legend_left + text_height * 2.2) / layout.dbu), int((y - text_height) / layout.dbu))
    shapes("text").insert(placed)
for row, words in enumerate(notes):
    y = legend_top - (len(entries) + 1.5 + row) * line_height
    polygons = generator.text(words, layout.dbu, text_height)
    shapes("text").insert(polygons.moved(int(legend_left / layout.dbu), int((y - text_height) / layout.dbu)))

# Drawing order: cells first, then wires from M1 up, then vias, then the legend's text
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("eco_closeup").cell_index(), index)
view.clear_layers()
styles = [("cell", CELL_COLOUR, 1), ("spare", SPARE_COLOUR, 0), ("used", USED_COLOUR, 0)]
styles += [(layer, colour, 0) for layer, colour in WIRE_COLOURS.items()]
styles += [("via", VIA_COLOUR, 0), ("text", TEXT_COLOUR, 0)]
for key, colour, hollow in reversed(styles):
    if key not in layer_numbers:
        continue
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer_numbers[key])
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.fill_color = colour
    node.frame_color = 0x606060 if key in ("cell", "spare", "used") else colour
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
full = pya.DBox(view_box.left, view_box.bottom, view_box.right + legend_width, view_box.top)
view.zoom_box(full)
view.save_image(image, image_width, image_height)
print("wrote %s: %d used spares, %d nets, view %.1f %.1f %.1f %.1f um" % (
    image, len(used), len(rerouted), view_box.left, view_box.bottom, view_box.right, view_box.top))
