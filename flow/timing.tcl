# ------------------------------------------------------------------
# timing.tcl: placed timing at the slow and fast corners
# ------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_STAGE).odb $::env(LAYOUT_STAGE).sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_timing.rpt

# Clocks are ideal until the tree is built.
report_tns -max                                   > $report
report_wns -max                                  >> $report
report_worst_slack -max                          >> $report
report_worst_slack -min                          >> $report
report_clock_min_period                          >> $report
report_checks -path_delay max -group_path_count 3 -corner slow -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout}        >> $report
report_checks -path_delay min -group_path_count 3 -corner fast -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators     >> $report
