# A level with its spare cells marked, in KLayout:
# klayout -zz -r spares_picture.py -rd def=FINAL.def -rd spares=spares.txt -rd lefs=A.lef,B.lef -rd image=OUT.png -rd pixels=WIDTH
#
# Cells are drawn as outlines from the DEF's placement and the LEF's sizes: spare gates and ties in
# red, spare flops, gates and enables in blue, blocks as dark boxes, the rest in light grey. Spares
# come from the insertion list. Fill, decap and tap cells are left out.

import re

import pya

sizes = {}
for path in lefs.split(","):
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

roles = {}
for line in open(spares):
    words = line.split()
    if words[:1] == ["cell"]:
        roles[words[2]] = words[7]
if not roles:
    raise SystemExit("no spare cells in %s" % spares)

text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("spares")
layers = {kind: layout.layer(number, 0) for number, kind in ((1, "cell"), (2, "block"), (3, "logic"), (4, "flop"))}
found = 0
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    name = name.replace("\\", "")
    role = roles.get(name)
    if role is None:
        kind = "block" if master.startswith("oxb_") else "cell"
    else:
        kind = "logic" if role in ("logic", "tie") else "flop"
        found += 1
    x0, y0 = float(x) / units, float(y) / units
    top_cell.shapes(layers[kind]).insert(pya.DBox(x0, y0, x0 + width, y0 + height))
if found != len(roles):
    raise SystemExit("%d of %d listed spares found in the DEF" % (found, len(roles)))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("spares").cell_index(), index)
view.clear_layers()
for number, colour in ((1, 0xdcdcdc), (2, 0x707070), (3, 0xd02020), (4, 0x2040d0)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die[0], die[1], die[2], die[3]))
side = int(pixels)
view.save_image(image, side, int(side * (die[3] - die[1]) / (die[2] - die[0])))
print("wrote %s: %d spare cells marked" % (image, found))
