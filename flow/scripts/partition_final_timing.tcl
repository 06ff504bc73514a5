# CORNER PARASITICS
# The stock report reads the extracted parasitics once for both corners, which left fast-corner
# hold a few picoseconds off sign-off. Each corner reads them again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts [format "Final timing: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
