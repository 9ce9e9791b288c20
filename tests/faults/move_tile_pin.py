#!/usr/bin/env python3
"""deliberate test bug: one tile pin moved along the spine-facing edge (design review, case 21)

A floorplan that redraws the tile from the netlist's area moves its pins. This moves the clock
pin of the routed tile's DEF by ten M3 tracks (1.44 um) to the east, in place.

Usage: move_tile_pin.py DEF
"""
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(- clk \+ NET clk .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"{path}: no placed clk pin")
moved = f"{match.group(1)}{int(match.group(2)) + 1440} {match.group(3)}{match.group(4)}"
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"clk pin moved from x {int(match.group(2)) / 1000:.3f} to {(int(match.group(2)) + 1440) / 1000:.3f} um")
