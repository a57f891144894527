# ------------------------------------------------------------------
# gate.tcl: placed design checked before the next stage
# ------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_STAGE).odb $::env(LAYOUT_STAGE).sdc

set block    [ord::get_db_block]
set report   $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_gate.rpt
set failures {}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# check_setup also lists endpoints that only a set_max_delay times, such
# as the first stages behind the asynchronous inputs. Those with a timed
# path are kept apart, and any other line that it prints is a fault.
check_setup -verbose -unconstrained_endpoints > $report.setup
set file [open $report.setup]
set lines [split [string trim [read $file]] "\n"]
close $file

set unconstrained {}
set bounded {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    set pins [get_ports -quiet $name]
  }
  if {$pins eq ""} {
    lappend failures "check_setup printed a line that is no endpoint: $name"
  } elseif {[llength [find_timing_paths -path_delay max -to $pins]] > 0} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}

set file [open $report w]
foreach name $unconstrained {
  puts $file "unconstrained $name"
}
foreach name $bounded {
  puts $file "set_max_delay only $name"
}
close $file
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints ($report)"
}

# ------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
# Spare cells are made after global placement and join the supplies at
# the flow's next global connection, so the database's own connection
# rules are applied here first. A pin that they leave open is a fault.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins on no net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
foreach failure $failures {
  puts "Gate: $failure"
}
if {[llength $failures] > 0} {
  error "gate: [llength $failures] faults in $::env(LAYOUT_STAGE)"
}
puts "Gate: $::env(LAYOUT_STAGE) passes"
