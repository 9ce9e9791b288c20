# Release 1.4: no ring stop for a core that is not ready, as a metal-only ECO on the routed top of
# release 1.3 with its spare cells, under the top's limits
include = "signoff/oxb_top.limits.toml"
design = "designs/oxb_top_eco.json"

[files]
synth = "build/oxb_top_eco/synth.v"
def = "build/oxb_top_eco/final.def"
gds = "build/oxb_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oxb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oxb_top.shift.sdc"]

[[macro]]
name = "oxb_tile"
lef = "build/oxb_tile/oxb_tile.lef"
gds = "build/oxb_tile/final.gds"
lib = { slow = "build/oxb_tile/oxb_tile_slow.lib", typical = "build/oxb_tile/oxb_tile_typical.lib", fast = "build/oxb_tile/oxb_tile_fast.lib" }

[[allow]]
what = "unread_input"
names = [
    "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]",
    "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]",
    "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]",
    "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]",
    "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
    "desc_data[61]", "desc_data[62]", "desc_data[63]",
]
reason = "reserved descriptor bits 63:21, ignored by the descriptor queue as the interface specifies"

# scan_out is read only while shifting, so capture gives the outside a token 5%.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 5]

# Drivers and loads of every port, and the scan ports' budgets in both modes
[[timing.port]]
name = ["*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Commit handshake: request and ring-running into the core, acknowledge and core-ready into the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_q", "u_reset.ring_early_q"]
to = ["u_config.u_req_sync.stage1_q", "u_config.u_running_sync.stage1_q"]
reason = "commit request toggle and ring-reset indication, each through its own two-stage synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_q", "u_config.ready_q"]
to = ["u_ring.u_ack_sync.stage1_q", "u_ring.u_ready_sync.stage1_q"]
reason = "commit acknowledge toggle and core-ready indication, each through its own two-stage synchronizer in the ring"

# The core copies the shadow registers only behind the synchronized request, and the ring holds
# every local write from the request flip until it sees the acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_ring.in_width_q", "u_ring.in_height_q", "u_ring.out_width_q", "u_ring.kernel_q", "u_ring.step_q", "u_ring.pad_q", "u_ring.groups_q", "u_ring.skew_q", "u_ring.row_base_q", "u_ring.row_pitch_q"]
reason = "shadow configuration, copied in one core cycle behind the synchronized commit request"

# A read waits at the ring's head while the synchronized acknowledge shows a commit pending, and
# the output register's clock gate opens only then, so the active configuration is still while it
# is sampled. A read for a core that is not ready is answered at once: the configuration is then
# held in reset or still, apart from the reset's first cycles, where the interface leaves the data
# byte undefined.
[[crossing]]
scheme = "qualified"
from = ["u_config.cfg_q"]
to = ["u_ring.out_data_q"]
reason = "active configuration sampled for a read-back, behind the synchronized acknowledge; undefined only in the core reset's window, as the interface specifies"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "reset synchronizers stay out of the scan chains, so shift sees the same reset paths as capture"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the top's own flops join the tile chains after global placement"

# The project's power goal on the workload, the twelve tiles by their own runs included
[[goal]]
figure = "power_mw"
max = 114.0

# Metal-only change: the start is release 1.3's top, rebuilt by make from this commit's unchanged
# RTL, constraints and scripts (its DEF's hash checked by make eco-start-check).
[frozen]
start = "build/oxb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3's base layers are on the wafers' masks, and the change is made on M1 to M5 and V1 to V4 with its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch's own nets (new nets and nets whose pins change, scripts/eco_spares.py), and no
# neighbour named before the run
[[goal]]
figure = "nets_rerouted"
max = 18

# Faults of the release 1.4 review, one for each serious case. They patch the ECO's patched copies
# in the build folder.

# Case 17, the reply header's bit cleared when the core becomes ready, so that a commit dropped
# during a core reset reads back as accepted
[[fault]]
patch = "tests/faults/kept_set_on_ready.patch"
fails = "bench:run/test=core_reset_ring+commit_lost+held_read_core_reset+core_release_edges+ring_reset_lost+random"

# Case 18, one changed net left as in release 1.3: a read for a core that is not ready still waits
[[fault]]
patch = "tests/faults/read_held_in_core_reset.patch"
fails = "bench:run/test=core_reset_ring+commit_lost+held_read_core_reset+core_release_edges+ring_reset_lost+random"
