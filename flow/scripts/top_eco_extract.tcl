# Extraction of the routed top for the ECO that follows. The ECO reads the SPEF in a session of
# its own: a database written from a session that had extracted it held short M2 segments that
# the GDS writer dropped (partition, run p7).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] top_final_rc.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
