{
  "top": "oxb_tile",
  "files": [
    "rtl/oxb_pkg.sv",
    "rtl/oxb_clock_gate.sv",
    "rtl/oxb_mac_channel.sv",
    "rtl/oxb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.667, "target_ns": 0.667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "oxb_tile_tb",
    "files": ["tb/oxb_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=mac_random", "+test=depth", "+test=timing", "+test=reset"]
  },
  "spec": "doc/plan.rst",
  "model": "model/oxb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/oxb_tile/settings.tcl", "sdc": ["constraints/oxb_tile.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
