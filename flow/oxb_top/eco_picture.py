# Close-up of the ECO's cells beside the ring node, in KLayout:
# klayout -zz -r eco_picture.py -rd def=FINAL.def -rd lefs=A.lef,B.lef -rd image=OUT.png
#
# Cells are drawn as their outlines from the DEF's placement and the LEF's sizes: new cells (eco_*)
# in red, the rest in grey. Fill, decap and tap cells are left out.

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

text = open(def_file if "def_file" in globals() else globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
    if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells.append((name.startswith("eco_"), float(x) / units, float(y) / units, width, height))

new = [cell for cell in cells if cell[0]]
if not new:
    raise SystemExit("no ECO cells in the DEF")
margin = 4.0
left = min(c[1] for c in new) - margin
bottom = min(c[2] for c in new) - margin
right = max(c[1] + c[3] for c in new) + margin
top = max(c[2] + c[4] for c in new) + margin

layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("eco_closeup")
old_layer = layout.layer(1, 0)
new_layer = layout.layer(2, 0)
for is_new, x, y, width, height in cells:
    if x + width < left or x > right or y + height < bottom or y > top:
        continue
    box = pya.DBox(x, y, x + width, y + height)
    top_cell.shapes(new_layer if is_new else old_layer).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("eco_closeup").cell_index(), index)
view.clear_layers()
for number, colour in ((1, 0xa8a8a8), (2, 0xd02020)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = colour
    node.frame_color = 0x404040
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(left, bottom, right, top))
view.save_image(image, 800, int(800 * (top - bottom) / (right - left)))
print("wrote %s: %d ECO cells in the box %.1f %.1f %.1f %.1f um" % (image, len(new), left, bottom, right, top))
