# ------------------------------------------------------------------
# post_cts.tcl: branch delays, constraints again and timing repair
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_branches.tcl]
clock_balance_branches $::env(REPORTS_DIR)/4_clock_branches.rpt

# The speed grade's layout takes the read clocks of the 512-word SRAMs
# early (macro_clocks.tcl).
if {[info exists ::env(MACRO_CLOCK_MARGIN)] && $::env(MACRO_CLOCK_MARGIN) ne ""} {
  source [file join [file dirname [info script]] macro_clocks.tcl]
  macro_clocks_early $::env(REPORTS_DIR)/4_macro_clocks.rpt
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
# The branches moved registers that the port budgets may refer to. The
# constraints are read again with the shift mode beside them.
source [file join [file dirname [info script]] shift_mode.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach scene [concat [clock_corners] [lmap corner [clock_corners] {format shift_%s $corner}]] {
  puts [format "Post-tree timing at %s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
