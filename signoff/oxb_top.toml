include = "signoff/oxb_top.limits.toml"
design = "designs/oxb_top.json"

[files]
synth = "build/oxb_top/synth.v"
def = "build/oxb_top/final.def"
gds = "build/oxb_top/final.gds"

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
# is sampled. The data byte is loaded at the ring_clk edge at which the reply header is taken
# downstream, or at the edge after the one that takes the address byte if that is later. A core
# reset clears the active registers a few core cycles after rst_n falls, which the ring does not
# see in time, so the interface leaves the byte undefined when that edge falls in the window from
# the assertion of rst_n until the ring has seen the core ready again.
[[crossing]]
scheme = "qualified"
from = ["u_config.cfg_q"]
to = ["u_ring.out_data_q"]
reason = "active configuration sampled for a read-back behind the synchronized acknowledge, at the edge at which the reply header is taken downstream or the edge after the one that takes the address byte if later; undefined only when that edge falls in the core reset's window, as the interface specifies"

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

# The project's power goal on the workload at 667 ps, the twelve tiles by their own runs included,
# from release 2.1 (85.4 pJ a cycle). Release 1.4's 84.1 pJ, 126.2 mW at 667 ps, is the aim.
[[goal]]
figure = "power_mw"
max = 128.0

# Release 2.0 lays the top out again at 667 ps. Its start is release 1.3's top, built from commit
# a8294f6 by make start; release 1.4's metal-only change left these unchanged.
[frozen]
start = "build/start_1.3/build/oxb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the 1.5 GHz grade drops into the chip's floorplan where release 1.4 sits: ports, pins, outline and upper power grid as chip integration has placed around them"

# Faults of the design review, one for each serious case

# Row 1, windows kept inside one output row
[[fault]]
patch = "tests/faults/no_row_wrap.patch"
fails = "bench:run/test=workload"

# Row 2, the one-word-per-quad merge rule in place of the delivery count
[[fault]]
patch = "tests/faults/narrow_merge.patch"
fails = "bench:run/test=depth+grant"

# Row 2.1, a ring reset alone leaves the core's toggles as they were
[[fault]]
patch = "tests/faults/ring_reset_toggles.patch"
fails = "bench:run/test=ring_reset"

# Row 2.3, weights taken after a core reset before a flagged descriptor
[[fault]]
patch = "tests/faults/weights_before_flag.patch"
fails = "bench:run/test=core_reset"

# Row 2.5, skew_half ignored by the address generators
[[fault]]
patch = "tests/faults/skew_half_ignored.patch"
fails = "bench:run/test=latency+skew_half"

# Row 6, psum_first one beat late
[[fault]]
patch = "tests/faults/psum_first_late.patch"
fails = "bench:run/test=backpressure"

# Row 5, core readies and valids fall with their logic's reset
[[fault]]
patch = "tests/faults/core_ready_late.patch"
fails = "bench:run/test=core_reset"

# Row 5, ring ready and valid fall with the ring logic's reset
[[fault]]
patch = "tests/faults/ring_ready_late.patch"
fails = "bench:run/test=ring_reset"

# Row 4, shadow writes not held while a commit is unacknowledged
[[fault]]
patch = "tests/faults/writes_during_commit.patch"
fails = "bench:run/test=commit"

# Row 7, half-empty partial-sum beats at OC = 2 (only the OC = 2 bench sees it)
[[fault]]
name = "oc2_half_beats"
patch = "tests/faults/oc2_half_beats.patch"
command = "make bench-oc2"
says = "FAIL  top OC=2 random"

# Row 2.4, ring-reset indication asserting with the shadow clear
[[fault]]
patch = "tests/faults/ring_indication_late.patch"
fails = "bench:run/test=reset_writes+ring_race"

# Row 7, the weight port narrowed to 64 x OC bits. No simulation sees it, since the block
# uses only the low 64 x OC bits, so the port check catches it.
[[fault]]
name = "oc2_narrow_weights"
patch = "tests/faults/oc2_narrow_weights.patch"
command = "make port-check"
says = "FAIL  OC=2 wgt_data"

# Faults of the read-back's reviews (rows 3.1 to 3.3 and 11). The bench takes at most twelve runs, so
# tests share runs (+test=A+B runs A, resets both domains, then runs B).

# Row 3.1, replies passed on with one hop less, as release 1.1 passed ops 2 and 3
[[fault]]
patch = "tests/faults/reply_decremented.patch"
fails = "bench:run/test=read_registers+read_unmapped+read_pass+reply_pass"

# Row 3.2, the core takes a discarded commit when it realigns after a reset
[[fault]]
patch = "tests/faults/copy_on_realign.patch"
fails = "bench:run/test=read_ring_reset+read_core_reset"

# Row 3.3, a read answered while a commit is unacknowledged
[[fault]]
patch = "tests/faults/read_not_held.patch"
fails = "bench:run/test=read_commit+read_stream+read_backpressure"

# Row 11, a read's data byte dropped once the ring sees the core in reset
[[fault]]
patch = "tests/faults/reply_cut_in_core_reset.patch"
fails = "bench:run/test=read_ring_reset+read_core_reset"

# Row 17, the reply header's low bit cleared when the core becomes ready
[[fault]]
patch = "tests/faults/kept_set_on_ready.patch"
fails = "bench:run/test=core_reset_ring+commit_lost+held_read_core_reset+core_release_edges+ring_reset_lost+random"

# Row 18, a read for a core that is not ready still held, as in release 1.3
[[fault]]
patch = "tests/faults/read_held_in_core_reset.patch"
fails = "bench:run/test=core_reset_ring+commit_lost+held_read_core_reset+core_release_edges+ring_reset_lost+random"
