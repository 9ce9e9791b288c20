# oxb_request_table synthesized alone at the slow corner (ps, fF)

set period 667

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Capture holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Neighbours
# Inputs come from the intake registers beside the table, and outputs go to the request
# registers' port buffers and the route stage's first registers, so each side gets a tenth.
set_input_delay -clock clk -max [expr {0.10 * $period}] [all_inputs -no_clocks]
set_input_delay -clock clk -min 0 [all_inputs -no_clocks]
set_output_delay -clock clk -max [expr {0.10 * $period}] [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
