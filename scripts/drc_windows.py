#!/usr/bin/env python3
"""Which of the ECO's shapes the sign-off DRC draws have checked.

usage: drc_windows.py FINAL.def NETS.txt USED.txt DRAW_DIR... [--lef LEF]...

Each draw folder is a sign-off run's output with drc/windowN.gds, the clips that the deck ran on.
A clip keeps whole every wire that touches its window but cuts the vias at the window's edge, so
the window is taken as the box around the clip's vias (V1 to V7), which can only make it smaller.
A routed segment or via of a changed net, or a used spare cell, counts as checked when the windows of
all draws together cover it. Prints one line per draw and per unchecked shape, and exits 1 while
any shape is unchecked (or a draw folder has no clip).
"""

import glob
import os
import re
import sys

import klayout.db as kdb


# GDS layers of V1 to V7 in the kit's layer map
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75}


def clip_boxes(folder):
    boxes = []
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = kdb.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0 and info.layer in VIA_LAYERS:
                box += top.dbbox_per_layer(index)
        if not box.empty():
            boxes.append((box.left, box.bottom, box.right, box.top))
    return boxes


def eco_shapes(def_path, nets, used, lef_sizes):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = []
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in nets:
            continue
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            # a patch's RECT is relative to the point before it, which holds it
            part = re.sub(r"RECT\s*\([^)]*\)", "", part)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", part)
            xs, ys, last = [], [], None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                xs.append(x)
                ys.append(y)
            if xs:
                shapes.append((name, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        if name in used:
            width, height = lef_sizes.get(master, (0.0, 0.0))
            shapes.append((name, int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return shapes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    arguments = sys.argv[1:]
    lefs = []
    while "--lef" in arguments:
        index = arguments.index("--lef")
        lefs.append(arguments[index + 1])
        del arguments[index:index + 2]
    def_path, nets_path, used_path, *draws = arguments
    if not draws:
        raise SystemExit("drc_windows: no draw folder")
    nets = {line.strip() for line in open(nets_path) if line.strip()}
    used = {line.split()[0] for line in open(used_path) if line.strip() and not line.startswith("#")}
    shapes = eco_shapes(def_path, nets, used, lef_sizes(lefs))
    if not shapes:
        raise SystemExit("drc_windows: no shape of the ECO found")
    # Segments are centre lines: each is widened by 10 nm a side, so that none is an empty box.
    def region(boxes, grow=0):
        result = kdb.Region()
        for x0, y0, x1, y1 in boxes:
            result.insert(kdb.Box(round(x0 * 1000) - grow, round(y0 * 1000) - grow,
                                  round(x1 * 1000) + grow, round(y1 * 1000) + grow))
        return result.merged()

    drawn = kdb.Region()
    failed = False
    for draw in draws:
        boxes = clip_boxes(draw)
        if not boxes:
            print(f"FAIL  {draw}: no window clips")
            failed = True
            continue
        windows = region(boxes)
        held = sum(1 for _, *box in shapes if (region([box], 10) - windows).is_empty())
        drawn = (drawn + windows).merged()
        print(f"draw  {draw}: {len(boxes)} windows, {held} of {len(shapes)} ECO shapes inside them")
    checked = set()
    for i, (name, *box) in enumerate(shapes):
        if (region([box], 10) - drawn).is_empty():
            checked.add(i)
        else:
            x0, y0, x1, y1 = box
            print(f"open  {name} ({x0:.2f} {y0:.2f}) - ({x1:.2f} {y1:.2f}) um not wholly in drawn windows")
    done = len(checked) == len(shapes) and not failed
    print(f"drc-windows: {'PASS' if done else 'FAIL'}, {len(checked)} of {len(shapes)} ECO shapes in drawn windows")
    return 0 if done else 1


if __name__ == "__main__":
    sys.exit(main())
