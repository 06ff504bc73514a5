# The flow's ECO on the routed top (top_eco.tcl) mends slew and hold. A speed grade's routed top can
# also miss setup, so each repair_timing call of that ECO is preceded by a setup repair with the
# same parasitics, which resizes cells in place and keeps every buffer. Its legalization and
# routing then serve both.
rename repair_timing repair_timing_flow
proc repair_timing {args} {
  repair_timing_flow -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal \
    -skip_gate_cloning -verbose
  repair_timing_flow {*}$args
}
source [file join [file dirname [info script]] top_eco.tcl]
