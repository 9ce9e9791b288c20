# oxb_tile scan shift mode (ps, fF)

set period 10000
# Functional period: the spine's fastest launch is a share of it in both modes.
set func_period 667

# core clock at the tester's rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds the shift enable high.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine inputs
set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max [expr {0.25 * $period}] $spine_inputs
set_input_delay {*}$core -min [expr {0.034 * $func_period}] $spine_inputs

# Drain bus and scan outputs
set_output_delay {*}$core -max [expr {0.50 * $period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
