source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# In this mode test_mode holds both clock muxes on the functional clocks, so the scan clock
# reaches no register. It is declared for the flow, which leaves test_mode free.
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
# Sign-off holds the test pins at their functional values. The flow leaves them free, so that
# placement and repair also see the scan clock and the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode: test mode off
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: no shift
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The clock muxes pass either the functional clocks or scan_clk, never both
    set_clock_groups -logically_exclusive -group {clk reg_clk} -group scan_clk
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# STREAM
set stream_clock [at_mean_arrival clk]
set_input_delay {*}$stream_clock -max 470 [get_ports stream_in_*]
set_input_delay {*}$stream_clock -min 0 [get_ports stream_in_*]
set_output_delay {*}$stream_clock -max 470 [get_ports stream_out_*]
set_output_delay {*}$stream_clock -min 0 [get_ports stream_out_*]

# REGISTER PORT
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 2250 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2250 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# REGISTER PORT CROSSING
# reg_clk and clk are asynchronous. The request and the acknowledge cross through two-flop
# synchronizers, and the held fields and read data change only on the edge that moves their
# qualifier, which then takes two synchronizer flops to arrive. One core cycle bounds every
# crossing path, so that the held data has settled before its qualifier does.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous domains: hold has no meaning across them
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asynchronous and reach only their two-flop synchronizers in this mode.
# One core cycle keeps the wire to the first stage short.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Asynchronous inputs: no hold relation to any clock
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# TEST
set test_clock [at_mean_arrival clk]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # The chains are not observed in functional mode, so their ports carry no budget here.
    # test_mode holds scan_out low, so it needs no exception.
    set_input_delay {*}$test_clock 0 [get_ports scan_in*]
    set_output_delay {*}$test_clock 0 [get_ports scan_out*]
    # Chain starts are not observed in functional mode; shift mode times them
    set_false_path -from [get_ports scan_in*]
} else {
    # The flow times scan_en and the chain ports with their shift budget
    set scan_clock [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_clock -max 1250 [get_ports {scan_en scan_in*}]
    set_input_delay {*}$scan_clock -min 0 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$scan_clock -max 1250 [get_ports scan_out*]
    set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]
    # In the test modes the resets bypass their synchronizers and are scan_clk inputs, as the
    # shift and capture constraints time them, so the flow repairs their hold here. Paths from
    # them into the functional clocks stay untimed for hold, the clock groups being exclusive.
    # The maximum delay above counts an input delay in. Against the mean scan_clk arrival (745 ps
    # at the tree stage of release 1.3's first run) the paths through the register domain's reset
    # bypass read -28 ps, and hold repair then stalled at -64 ps on them, so only their hold budget
    # is set here; sign-off's shift and capture modes time their setup.
    set_input_delay {*}$scan_clock -min 0 [get_ports {rst_n reg_rst_n}]
    # Sign-off's shift and capture modes time every input against scan_clk at its mean arrival.
    # In test mode the register port's and the stream's flops are clocked by scan_clk, the port's
    # up to 60 ps after that mean (t7: reg_wdata hold -4.2 ps at FF), so every input also gets a
    # scan_clk hold budget of 0 here, and repair after the tree and after global routing sees it.
    set_input_delay {*}$scan_clock -min 0 -add_delay [all_inputs -no_clocks]
    # test_mode is static in every mode, and sign-off holds it by case analysis
    set_false_path -from [get_ports test_mode]
}
