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

# Tile budgets, derived from the top's spine registers and drain bus (doc/flow.rst)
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

# Release 1.3 lays the tile out again with spare cells. Its start is release 1.2's tile (release
# 1.1's, unchanged there), built from commit 54617ba by make start, and the top's footprint of it
# must not change.
[frozen]
start = "build/start_1.2/build/oxb_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the base-layer re-layout keeps the tile's outline and pins, so that the top's floorplan and the tile's neighbours stay as in release 1.2"
