include = "signoff/oxb_tile.limits.toml"
design = "designs/oxb_tile.json"

[files]
synth = "build/oxb_tile/synth.v"
def = "build/oxb_tile/final.def"
gds = "build/oxb_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oxb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oxb_tile.shift.sdc"]

# Tile budgets, derived from the top's spine registers and drain bus (layout flow, Tile budgets)
[[timing.port]]
name = ["*"]
input_pct = [3.4, 25]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Release 2.0 lays the tile out again at 667 ps in release 1.3's outline and pins. Its start is
# release 1.3's tile, built from commit a8294f6 by make start.
[frozen]
start = "build/start_1.3/build/oxb_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's floorplan and the tiles' places stay as in release 1.3, so the tile keeps its outline and pins"

# Case 21, the tile's clock pin moved along its edge, as a floorplan drawn from the netlist's area
# would move every pin
[[fault]]
name = "tile_pin_moved"
build = "python3 tests/faults/move_tile_pin.py build/oxb_tile/final.def"
fails = "frozen"
needs = ["build/oxb_tile/final.def", "build/start_1.3/build/oxb_tile/final.def"]
