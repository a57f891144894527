# ------------------------------------------------------------------
# timing.tcl: placed timing at the slow and fast corners
# ------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_STAGE).odb $::env(LAYOUT_STAGE).sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_timing.rpt

# ------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------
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

# ------------------------------------------------------------------
# Functional clocks
# ------------------------------------------------------------------
# Paths launched and captured by one functional clock, ports included,
# are the ones held to that clock's period.
set file [open $report a]
foreach clock {clk_dsp clk_adc} {
  set paths [find_timing_paths -path_delay max -corner slow -from [get_clocks $clock] -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [lindex [find_timing_paths -path_delay max -corner slow -from [get_clocks $clock] -to [get_clocks $clock] \
    -sort_by_slack] 0]
  puts $file [format "%s worst slack %.3f tns %.2f failing endpoints %d" $clock \
    [get_property $worst slack] $total [llength $paths]]
}
close $file
foreach clock {clk_dsp clk_adc} {
  report_checks -path_delay max -corner slow -from [get_clocks $clock] -to [get_clocks $clock] \
    -group_path_count 5 -format end >> $report
  report_checks -path_delay max -corner slow -from [get_clocks $clock] -to [get_clocks $clock] \
    -fields {slew cap fanout} >> $report
}
