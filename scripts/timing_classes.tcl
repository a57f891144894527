# ------------------------------------------------------------------
# timing_classes.tcl: failing setup paths of one stage, by class
# ------------------------------------------------------------------
# Every setup endpoint below SLACK_BOUND (default 0) at the slow corner is
# put into the first class that fits its worst path:
#   ports         a top-level port starts or ends it
#   crossings     launched and captured by different clocks
#   memory reads  an SRAM's output starts it
#   memory inputs an SRAM's input ends it
#   fanout        a net on it drives more than FANOUT_BOUND (default 16) pins
#   long wires    a net on it spans more than WIRE_BOUND um (default 400,
#                 half perimeter) or wires make a fifth of its data delay
#   arithmetic    the rest: logic depth
# The report gives the count, worst slack and total of each class, and its
# five worst endpoints with their parts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_STAGE).odb $::env(LAYOUT_STAGE).sdc
set stage $::env(LAYOUT_STAGE)
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[string match 4_* $stage]} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

set bound  [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0.0}]
set fanout_bound [expr {[info exists ::env(FANOUT_BOUND)] ? $::env(FANOUT_BOUND) : 16}]
set wire_bound   [expr {[info exists ::env(WIRE_BOUND)] ? $::env(WIRE_BOUND) : 400.0}]
set report $::env(REPORTS_DIR)/${stage}_timing_classes.rpt

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc on_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}
proc location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc net_span {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return [list 0 0] }
  set xs {}; set ys {}; set loads 0
  foreach other [get_pins -of_objects $net] {
    lassign [location $other] x y
    lappend xs $x; lappend ys $y
    incr loads
  }
  if {[llength $xs] < 2} { return [list 0 $loads] }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $loads
}
proc clock_of {path which} {
  set clock [expr {$which eq "launch" ? [get_property $path startpoint_clock] : [$path target_clk]}]
  if {$clock eq "NULL" || $clock eq ""} { return "-" }
  get_name $clock
}

set classes {ports crossings "memory reads" "memory inputs" fanout "long wires" arithmetic}
foreach class $classes { set rows($class) {} }
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set points [get_property $path points]
  set cells 0.0; set wires 0.0; set longest 0.0; set fanout 0; set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set port [$pin is_top_level_port]
    set direction [sta::pin_direction $pin]
    if {$previous ne ""} {
      if {(!$port && $direction eq "input") || ($port && $direction eq "output")} {
        set wires [expr {$wires + $arrival - $previous}]
      } else {
        set cells [expr {$cells + $arrival - $previous}]
      }
    }
    if {(!$port && $direction eq "output") || ($port && $direction eq "input")} {
      lassign [net_span $pin] span loads
      if {$span > $longest} { set longest $span }
      if {$loads - 1 > $fanout} { set fanout [expr {$loads - 1}] }
    }
    set previous $arrival
  }
  set launch  [clock_of $path launch]
  set capture [clock_of $path capture]
  set data [expr {$cells + $wires}]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    set class ports
  } elseif {$launch ne $capture} {
    set class crossings
  } elseif {[on_macro $start]} {
    set class "memory reads"
  } elseif {[on_macro $end]} {
    set class "memory inputs"
  } elseif {$fanout > $fanout_bound} {
    set class fanout
  } elseif {$longest > $wire_bound || ($data > 0 && $wires > 0.2 * $data)} {
    set class "long wires"
  } else {
    set class arithmetic
  }
  lappend rows($class) [list [get_property $path slack] [get_full_name $start] [get_full_name $end] \
    $cells $wires [llength $points] $fanout $longest]
}

set channel [open $report w]
puts $channel "stage $stage, setup at the slow corner, endpoints below $bound ns: [llength $paths]"
puts $channel [format "%-14s %8s %10s %10s" class endpoints worst total]
foreach class $classes {
  set total 0.0; set worst ""
  foreach row $rows($class) {
    set total [expr {$total + [lindex $row 0]}]
    if {$worst eq "" || [lindex $row 0] < $worst} { set worst [lindex $row 0] }
  }
  puts $channel [format "%-14s %8d %10s %10.3f" $class [llength $rows($class)] \
    [expr {$worst eq "" ? "-" : [format %.3f $worst]}] $total]
}
foreach class $classes {
  if {![llength $rows($class)]} continue
  puts $channel "\n$class: worst five (slack, start, end, cells ns, wires ns, points, largest fanout, longest net um)"
  foreach row [lrange $rows($class) 0 4] {
    lassign $row slack start end cells wires points fanout longest
    puts $channel [format "  %7.3f  %s -> %s  cells %.3f wires %.3f points %d fanout %d net %.0f" \
      $slack $start $end $cells $wires $points $fanout $longest]
  }
}
close $channel
puts "timing_classes: [llength $paths] endpoints below $bound ns, report $report"
