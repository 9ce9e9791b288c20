# Release 1.2: the read-back ECO on the routed top of release 1.1, under the top's limits
include = "signoff/oxb_top.limits.toml"
design = "designs/oxb_top_eco.json"

[files]
synth = "build/oxb_top_eco/synth.v"
def = "build/oxb_top_eco/final.def"
gds = "build/oxb_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["build/oxb_top_eco/src/constraints/oxb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/oxb_top_eco/src/constraints/oxb_top.shift.sdc"]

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

# A read waits at the ring's head until the synchronized acknowledge shows no commit pending and the
# core ready, and the output register's clock gate opens only then, so the active configuration is
# still while it is sampled. Only a core reset clears it meanwhile, which the interface specifies.
[[crossing]]
scheme = "qualified"
from = ["u_config.cfg_q"]
to = ["u_ring.out_data_q"]
reason = "active configuration sampled for a read-back, behind the synchronized acknowledge and core-ready indication"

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

# The project's power goal, the twelve tiles by their own runs included
[[goal]]
figure = "power_mw"
max = 114.0

# The ECO's own goals
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 2000

# The start is the routed top of release 1.1, rebuilt from the frozen RTL and scripts.
[frozen]
start = "build/oxb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 changes the ring node's logic alone, in place, and the rest of the layout stays as signed off in release 1.1"
# ECO-REMOVED-BEGIN
# Cells of the ring node that the ECO sweeps, written by scripts/eco_except.py from the
# patch script's list (make eco-except)
except = [
    "_40949_", "_40951_", "_40953_", "_40954_", "_40955_", "_40956_",
    "_40958_", "_40959_", "_40960_", "_40962_", "_40963_", "_40964_",
    "_40965_", "_40966_", "_40969_", "_40970_", "_40971_", "_40972_",
    "_41441_", "_41444_", "_41445_", "_41446_", "_41447_", "_41448_",
    "_41449_", "_41451_", "_41452_", "_41453_", "_41454_", "_41455_",
    "_41456_", "_41457_", "_41458_", "_41459_", "_41460_", "_41461_",
    "_41462_", "_41463_", "_41464_", "_41488_", "_41489_", "_41497_",
    "_41498_", "_41500_", "_41501_", "_41502_", "_41504_", "_41505_",
    "_41508_", "_41509_", "_41511_", "_41512_", "_41514_", "_61780_",
    "_61781_", "_61782_", "_61783_", "_61784_", "_61785_", "_61786_",
    "_61882_", "_61989_", "_61990_", "_61991_", "_61992_", "_61993_",
    "_61994_", "_61995_", "_61996_", "_62001_", "_62002_", "_62003_",
    "_62004_", "_62005_", "_62006_", "_62007_", "_62008_", "_62009_",
    "_62010_", "_62011_", "_62012_", "_62013_",
]
# ECO-REMOVED-END


# Faults of the release 1.2 reviews, one for each serious case of the design; they patch the
# ECO's patched copies in the build folder. The bench takes at most twelve runs, so the new tests
# share runs (+test=A+B runs A, resets both domains, then runs B).

# Row 3.1, replies passed on with one hop less, as release 1.1 passed ops 2 and 3
[[fault]]
patch = "tests/faults/eco_reply_decremented.patch"
fails = "bench:run/test=read_registers+read_unmapped+read_pass+reply_pass"

# Row 3.2, the core takes a discarded commit when it realigns after a reset
[[fault]]
patch = "tests/faults/eco_copy_on_realign.patch"
fails = "bench:run/test=read_ring_reset+read_core_reset"

# Row 3.3, a read answered while a commit is unacknowledged
[[fault]]
patch = "tests/faults/eco_read_not_held.patch"
fails = "bench:run/test=read_commit+read_stream+read_backpressure"

# Row 11, a read's data byte dropped once the ring sees the core in reset
[[fault]]
patch = "tests/faults/eco_reply_cut_in_core_reset.patch"
fails = "bench:run/test=read_ring_reset+read_core_reset"
