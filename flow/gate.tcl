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
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set unconstrained [regexp -all -line {^Warning:} [read $file]]
close $file
if {$unconstrained > 0} {
  lappend failures "unconstrained endpoints ($report)"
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
