# ------------------------------------------------------------------
# final.tcl: timing of the extracted layout at both corners
# ------------------------------------------------------------------
# Port budgets follow the extracted tree, so the constraints are read
# again. Loads set by them count only once the parasitics are read anew.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
puts $report [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
