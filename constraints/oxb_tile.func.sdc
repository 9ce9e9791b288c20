# oxb_tile capture mode (ps, fF)

# Functional period of the 1.5 GHz grade; every delay below is a share of it.
set period 667

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Capture holds the shift enable low.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_load 4 [all_outputs]
# The tile's timing views are written without drivers (block_views set), which would otherwise count into every arc.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine inputs
# Every input is launched by a top register in the spine beside the tile: clock to output 45,
# driver 35 and about 120 um of bus to the group's four tiles 60, plus 5% (150 ps at the slow
# corner). The budget of 25% keeps 17 ps for the top. The fastest launch, clock to output of a
# spine register at the fast corner, is taken as 3.4% of the period, the configuration's lower
# input share (22.7 ps).
set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max [expr {0.25 * $period}] $spine_inputs
set_input_delay {*}$core -min [expr {0.034 * $period}] $spine_inputs

# Drain bus and scan outputs
# drain_data is captured by a top register, up to 360 um away at the east end of the spine.
# The top keeps half the period for that wire and its setup.
set_output_delay {*}$core -max [expr {0.50 * $period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Layout flow only
# With scan_free set, scan_en stays open so that shift paths get timed and hold repair. It
# changes only between shift and capture, where the tester gives it a whole shift period.
if {[info exists ::scan_free]} {
    set_max_delay 10000 -from [get_ports scan_en]
}
