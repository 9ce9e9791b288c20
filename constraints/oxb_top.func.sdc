# oxb_top capture mode (ps, fF)

# Functional period of the 1.5 GHz grade; every core delay below is a share of it.
set period 667
set ring_period 5000

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Capture holds the shift enable low.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_load 4 [all_outputs]
# The top's timing views are written without drivers (block_views set), which would otherwise count into every arc.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Layout flow only
# The whole block's mean clock arrival, with the tiles' registers, lies port_hold_offset (ps)
# before the top's own at the fast corner. The flow times the core inputs' hold from there, so
# that their padding is aimed at the flat figure. Sign-off reads a minimum delay of 0.
set input_min [expr {[info exists ::port_hold_offset] ? -$::port_hold_offset : 0}]

# Activation buffer, west edge
set bank_in [get_ports {bank_rdata[*]}]
set bank_out [get_ports {bank_req_valid[*] bank_req_addr[*]}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $bank_in
set_input_delay {*}$core -min $input_min $bank_in
set_output_delay {*}$core -max [expr {0.40 * $period}] $bank_out
set_output_delay {*}$core -min 0 $bank_out

# Weights and descriptors, north edge
set stream_in [get_ports {wgt_valid wgt_data[*] desc_valid desc_data[*]}]
set stream_out [get_ports {wgt_ready desc_ready}]
set_input_delay {*}$core -max [expr {0.45 * $period}] $stream_in
set_input_delay {*}$core -min $input_min $stream_in
set_output_delay {*}$core -max [expr {0.45 * $period}] $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Partial sums, east edge
set psum_in [get_ports {psum_ready}]
set psum_out [get_ports {psum_valid psum_first psum_last psum_data[*]}]
set_input_delay {*}$core -max [expr {0.50 * $period}] $psum_in
set_input_delay {*}$core -min $input_min $psum_in
set_output_delay {*}$core -max [expr {0.50 * $period}] $psum_out
set_output_delay {*}$core -min 0 $psum_out

# Configuration ring, south-west corner: half the ring period outside, the specification's 2.5 ns
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max [expr {0.50 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.50 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan, south-west corner (chain 8 belongs to the ring domain)
# The tester reads scan_out only while shifting, so in capture the chains' last wires, up to
# 300 um from the east tiles, get the period less a token 5% outside.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.25 * $period}] $core_scan_in
set_input_delay {*}$core -min $input_min $core_scan_in
set_output_delay {*}$core -max [expr {0.05 * $period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max [expr {0.25 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max [expr {0.05 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Layout flow only
# With scan_free set, scan_en stays open so that shift paths get timed and hold repair. It
# changes only between shift and capture, where the tester gives it a whole shift period.
if {[info exists ::scan_free]} {
    set_max_delay 10000 -from [get_ports scan_en]
}

# Resets
set resets [get_ports {rst_n ring_rst_n}]
# rst_n and ring_rst_n are asynchronous and enter only their reset synchronizers, which sit
# beside the pins, so one core period bounds that wire.
set_max_delay $period -ignore_clock_latency -from $resets

# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from $resets

# Clock crossings
# clk and ring_clk are asynchronous. The commit toggles and the ring-reset and core-ready
# indications pass through synchronizers, and the shadow registers are copied only behind the
# synchronized commit request. The ring's output register samples the active configuration for a
# read-back only while the synchronized acknowledge holds it still. Each direction gets one core
# period on its wires, the read-back sample included.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The acknowledge toggle and core-ready indication have no hold relation to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core, as above.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The request toggle, ring-reset indication and shadow registers have no hold relation to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
