# ------------------------------------------------------------------
# worst_paths.tcl: worst setup and hold paths with wire delays
# ------------------------------------------------------------------
set timing  $::env(TIMING_DIR)
set netlist $::env(NETLIST)
set report  $::env(REPORT)
set design  [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "agraffe_isu"}]

# ------------------------------------------------------------------
# Inputs of the sign-off session
# ------------------------------------------------------------------
# The libraries and parasitics are taken from the sign-off session of the
# same mode and corner, and the constraints as that session wrote them back,
# so that the paths are timed exactly as signed off.
set session [open $timing/sta.tcl]
foreach line [split [read $session] \n] {
  if {[regexp {^set ::so::(libs|spef) (.*)$} $line -> key value]} {
    set inputs($key) [subst $value]
  }
}
close $session

suppress_msg 1212
foreach library $inputs(libs) {
  read_liberty $library
}
read_verilog $netlist
link_design $design
read_spef [lindex $inputs(spef) 0]

# The session wrote its constraints back in fF and kohm, not in the
# libraries' pF, so the units must be set before they are read.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing/effective.sdc

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------
# A register clock gate checks its enable against the clock at its own
# clock pin, which the tree reaches before the registers behind the gate.
set enables {}
foreach gate [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
  lappend enables {*}[get_pins -of_objects $gate -filter "direction == input && name == GATE"]
}

set fields {slew cap input_pins}
set channel [open $report w]
foreach side {max min} {
  puts $channel "worst $side [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
}
set gate_paths {}
foreach side [expr {[llength $enables] > 0 ? {max min} : {}}] {
  set worst [lindex [find_timing_paths -path_delay $side -to $enables -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "worst_paths: no $side path reaches any of [llength $enables] clock gate enables"
  }
  puts $channel "worst gate enable $side [format %.4f [get_property $worst slack]]"
  lappend gate_paths $side [get_property $worst startpoint] [get_property $worst endpoint]
}
close $channel

foreach side {max min} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  report_checks -path_delay $side -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -format full_clock_expanded -fields $fields -digits 4 >> $report
}

# The worst clk_dsp path sets the margin of the clock period itself, which
# the bounded crossing paths ahead of it do not.
report_checks -path_delay max -path_group clk_dsp -format full_clock_expanded -fields $fields -digits 4 >> $report

# The worst setup and hold paths into the clock gate enables, with the
# capture clock expanded up to the gate. A path found earlier does not
# outlive later searches, so its ends were kept.
foreach {side start end} $gate_paths {
  report_checks -path_delay $side -from $start -to $end -format full_clock_expanded -fields $fields -digits 4 >> $report
}
