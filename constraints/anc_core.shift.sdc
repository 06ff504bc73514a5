source /opt/signoff/sdc.tcl

# CLOCK
# test_mode puts scan_clk on both clock muxes, so it clocks every register of the top
create_clock -name scan_clk -period 2500 [get_ports scan_clk]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bias and schedule SRAMs have a typical view only, so they take 10% on each side in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# CASE ANALYSIS
# Shift mode: test mode on
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# Every port has the scan budget in this mode. The resets bypass their synchronizers in test
# mode, so they are timed like any other input.
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1250 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1250 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
