source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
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
# Sign-off holds the test pins at their functional values. The flow leaves them free, so that
# placement and hold repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode: test mode off
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: no shift
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# ITERATION LOOP
# First split at 1.0 ns, in proportion to release 1.0's 550 and 800 ps at 1.176 ns
set loop_inputs [get_ports {flip_* ctl_*}]
set_input_delay {*}$outside -max 470 $loop_inputs
set_input_delay {*}$outside -min 0 $loop_inputs
set_output_delay {*}$outside -max 680 [get_ports cand_*]
set_output_delay {*}$outside -min 0 [get_ports cand_*]

# LOAD PATH
set load_inputs [get_ports {load_we load_re load_field load_addr* load_data*}]
set_input_delay {*}$outside -max 470 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 470 [get_ports load_rdata*]
set_output_delay {*}$outside -min 0 [get_ports load_rdata*]

# RESET
set_input_delay {*}$outside -max 470 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# TEST
# Static in this mode. The flow leaves scan_en free, and a zero delay at the core clock then
# leaves the scan enable tree about the 1000 ps that shift mode gives it.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 0 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# The chain inputs drive no timed path once sign-off holds scan_en low, so they keep the scan
# budget here. In the flow they reach their first flops at the core clock, where a zero delay
# leaves them about the 1000 ps of shift mode.
set scan_delay [expr {[info exists ::env(SIGNOFF_MODE)] ? 1250 : 0}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

set_output_delay {*}$outside -max 1250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Chain ends are not observed in functional mode; shift mode times them
set_false_path -to [get_ports scan_out*]
