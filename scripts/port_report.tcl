# ------------------------------------------------------------------
# port_report.tcl: pin slews, port slack and register distances
# ------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
load_design $stage.odb $stage.sdc

# Port budgets count from the clock tree once it is built, and the final
# stage is timed on its extraction.
if {![string match {[23]_*} $stage]} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/${stage}_ports.rpt

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
# Clock ports and the test controls that the mode holds are left out.
set ports {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend ports $port
  }
}
lappend ports {*}[all_outputs]

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# The late slew is the slow corner's.
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# ------------------------------------------------------------------
# One row a port
# ------------------------------------------------------------------
# An output's slew is read at its pin, an input's at the register pins
# that capture it. Distances run from the pin to each register that
# launches or captures it without another register between.
set rows {}
foreach port $ports {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
    set slew [worst_slew $ends]
    set registers {}
    foreach pin $ends {
      if {![get_property $pin is_port]} {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set registers [lsort -unique $registers]
  } else {
    set slew [worst_slew [list $port]]
    set registers {}
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set registers [lsort -unique $registers]
  }

  lassign [port_center $name] pin_x pin_y
  set distances {}
  foreach register $registers {
    set box [[$block findInst $register] getBBox]
    lappend distances [expr {double(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / $dbu}]
  }
  set setup [get_property $port slack_max]
  set hold  [get_property $port slack_min]
  if {[llength $distances] > 0} {
    set nearest  [tcl::mathfunc::min {*}$distances]
    set farthest [tcl::mathfunc::max {*}$distances]
  } else {
    set nearest  ""
    set farthest ""
  }
  lappend rows [list $name [get_property $port direction] $slew $setup $hold [llength $registers] $nearest $farthest]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
proc figure {value format} {
  return [expr {[string is double -strict $value] ? [format $format $value] : "-"}]
}

set file [open $report w]
puts $file "Ports of $stage, $parasitics parasitics, slew at the slow corner"
puts $file [format "%-14s %-6s %8s %9s %9s %9s %10s %10s" \
  port dir slew_ns setup_ns hold_ns registers nearest_um farthest_um]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row name direction slew setup hold count nearest farthest
  puts $file [format "%-14s %-6s %8.3f %9s %9s %9d %10s %10s" $name $direction $slew \
    [figure $setup %.3f] [figure $hold %.3f] $count [figure $nearest %.0f] [figure $farthest %.0f]]
}

# Interfaces by the stem of their port names
puts $file ""
puts $file [format "%-10s %6s %12s %14s %14s %16s" interface ports worst_slew_ns worst_setup_ns worst_hold_ns farthest_reg_um]
set groups [dict create]
foreach row $rows {
  regsub {(_\w+)?(\[\d+\])?$} [lindex $row 0] {} stem
  dict lappend groups $stem $row
}
foreach stem [lsort [dict keys $groups]] {
  set members [dict get $groups $stem]
  set setups    [lsearch -all -inline -regexp [lmap row $members {lindex $row 3}] {\d}]
  set holds     [lsearch -all -inline -regexp [lmap row $members {lindex $row 4}] {\d}]
  set distances [lsearch -all -inline -regexp [lmap row $members {lindex $row 7}] {\d}]
  puts $file [format "%-10s %6d %12.3f %14s %14s %16s" $stem [llength $members] \
    [tcl::mathfunc::max {*}[lmap row $members {lindex $row 2}]] \
    [figure [expr {[llength $setups] ? [tcl::mathfunc::min {*}$setups] : ""}] %.3f] \
    [figure [expr {[llength $holds] ? [tcl::mathfunc::min {*}$holds] : ""}] %.3f] \
    [figure [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : ""}] %.0f]]
}
close $file
puts [exec cat $report]
