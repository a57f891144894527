# ------------------------------------------------------------------
# path_parts.tcl: worst setup paths split into cell, wire and clock parts
# ------------------------------------------------------------------
# Reads the layout, libraries and parasitics of one sign-off timing
# session (TIMING_DIR, a mode and corner folder of a sign-off run) and the
# constraints as that session wrote them back, and writes for the worst
# endpoints (PATH_COUNT, default 40) one row each: slack, the launch and
# capture clock arrivals, the data path's cell and wire delays, its
# stages, the largest single wire delay and the bounding box of its
# longest net, and the ends' locations. REPORT names the table; the worst
# path is appended in full.
set timing $::env(TIMING_DIR)
set report $::env(REPORT)
set count  [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 40}]

source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]
load_signoff_session $timing path_parts
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc location {pin} {
  if {[$pin is_top_level_port]} {
    set term [$::block findBTerm [get_full_name $pin]]
    set box [$term getBBox]
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_box {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return 0 }
  set xs {}; set ys {}
  foreach other [get_pins -of_objects $net] {
    lassign [location $other] x y
    lappend xs $x; lappend ys $y
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lassign [location $port] x y
    lappend xs $x; lappend ys $y
  }
  if {[llength $xs] < 2} { return 0 }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc clock_name {path} {
  set clock [$path target_clk]
  if {$clock eq "NULL" || $clock eq ""} { return "-" }
  get_name $clock
}

set channel [open $report w]
puts $channel [join {slack group start end start_arrival_ns capture_clock_ns setup_ns cells_ns wires_ns stages
                     largest_wire_ns longest_net_um start_xy end_xy} \t]
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  if {$worst eq ""} { set worst $path }
  set points [get_property $path points]
  set cells 0.0; set wires 0.0; set stages 0; set largest 0.0; set longest 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delta [expr {$arrival - $previous}]
      if {[sta::pin_direction $pin] eq "input" && ![$pin is_top_level_port] || [$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
        set wires [expr {$wires + $delta}]
        if {$delta > $largest} { set largest $delta }
      } else {
        set cells [expr {$cells + $delta}]
        incr stages
      }
    }
    if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port] || [$pin is_top_level_port] && [sta::pin_direction $pin] eq "input"} {
      set box [net_box $pin]
      if {$box > $longest} { set longest $box }
    }
    set previous $arrival
  }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  # arrival at the first point (clock latency and clock to output of a
  # macro, or the latency at a register's clock pin), the capture clock's
  # latency and the library's setup time
  set launch [get_property [lindex $points 0] arrival]
  set capture [expr {[$path target_clk_delay] * 1e9}]
  set setup [expr {[$path margin] * 1e9}]
  lassign [location $start] sx sy
  lassign [location $end] ex ey
  puts $channel [join [list [format %.4f [get_property $path slack]] [clock_name $path] \
    [get_full_name $start] [get_full_name $end] [format %.4f $launch] [format %.4f $capture] [format %.4f $setup] \
    [format %.4f $cells] [format %.4f $wires] $stages [format %.4f $largest] [format %.1f $longest] \
    [format %.0f,%.0f $sx $sy] [format %.0f,%.0f $ex $ey]] \t]
}
close $channel
if {$worst ne ""} {
  report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 4 >> $report
}
