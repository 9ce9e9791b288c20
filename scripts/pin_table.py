#!/usr/bin/env python3
"""Stretch of each interface's pins along the die edge, from a DEF's PINS section.

Usage: pin_table.py DEF. Prints, for each group of ports, the edge, layers and the
stretch in um from the die's south-west corner, for the integration notes.
"""
import re
import sys

GROUPS = [
    ("bank_rdata", r"bank_rdata\["),
    ("bank_req", r"bank_req_"),
    ("weights", r"wgt_"),
    ("descriptors", r"desc_"),
    ("partial sums", r"psum_"),
    ("ring", r"ring_(in|out)_"),
    ("clk", r"clk$"),
    ("ring_clk", r"ring_clk$"),
    ("rst_n", r"rst_n$"),
    ("ring_rst_n", r"ring_rst_n$"),
    ("scan", r"scan_"),
]


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("no PINS section in %s" % sys.argv[1])
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and place and layer:
            pins.append((name.group(1).replace("\\", ""), int(place.group(1)), int(place.group(2)), layer.group(1)))
    if not pins:
        sys.exit("no placed pins in %s" % sys.argv[1])
    print("die %.3f x %.3f um, %d pins" % ((die[2] - die[0]) / units, (die[3] - die[1]) / units, len(pins)))
    taken = set()
    for group, pattern in GROUPS:
        members = [p for p in pins if re.match(pattern, p[0]) and p[0] not in taken]
        if group == "clk":
            members = [p for p in members if p[0] == "clk"]
        if group == "rst_n":
            members = [p for p in members if p[0] == "rst_n"]
        if not members:
            sys.exit("no pins of %s" % group)
        taken.update(p[0] for p in members)
        edges = set()
        near = units  # a pin's origin lies within 1 um of its edge
        for _, x, y, _ in members:
            if x - die[0] < near:
                edges.add("west")
            elif die[2] - x < near:
                edges.add("east")
            elif y - die[1] < near:
                edges.add("south")
            elif die[3] - y < near:
                edges.add("north")
            else:
                edges.add("inside")
        layers = sorted({p[3] for p in members})
        along = [(p[2] if edges & {"west", "east"} else p[1]) / units for p in members]
        axis = "y" if edges & {"west", "east"} else "x"
        print("%-13s %4d pins  %-11s %-8s %s %.1f to %.1f" % (group, len(members), ",".join(sorted(edges)),
                                                      ",".join(layers), axis, min(along), max(along)))
    left = [p[0] for p in pins if p[0] not in taken]
    print("other pins: %d %s" % (len(left), " ".join(left[:8])))


if __name__ == "__main__":
    main()
