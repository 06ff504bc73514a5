# SCAN INPUTS
# Sign-off holds scan_en low in this mode, so every scan flop takes D and nothing that enters at
# scan_in is captured. The flow reads only anc_partition.func.sdc, which keeps these paths so
# that their hold is repaired for shift mode.
set_false_path -from [get_ports scan_in*]
