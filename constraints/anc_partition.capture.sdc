source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 2500 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The coupling SRAMs have a typical view only, so they take 10% on each side in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# CASE ANALYSIS
# Capture mode: test mode on
set_case_analysis 1 [get_ports test_mode]
# Capture mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# Every port has the scan budget in this mode
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1250 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1250 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
