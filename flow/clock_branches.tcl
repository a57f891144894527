# ------------------------------------------------------------------
# clock_branches.tcl: delays of the controller and shift branches
# ------------------------------------------------------------------
# Sourced after the tree and again after global routing, whose wires
# change the tree's latency. Hook scripts run inside a procedure, so
# everything that these procedures share is global.
set ::clock_controllers {
  u_dsp_clock_controller clk_dsp
  u_adc_clock_controller clk_adc
}
set ::clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set ::clock_tolerance   0.04
set ::clock_shift_skew  0.5
set ::clock_built_cells {^(clk_\w+_repeater|\w+_clock_controller_branch_|clk_shift_\w+_delay|port_buffer)}

# ------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------
# Rising arrival at a pin from either edge of the clock, midway between
# early and late unless one of them is asked for, with the edge itself
# taken off.
proc clock_rise_arrival {pin clock corner {side mid}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set period [get_property [get_clocks $clock] period]
  foreach {source edge} [list "($clock ^)" 0.0 "($clock v)" [expr {$period / 2}]] {
    set at [string first $source $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $source]}] end] " r %f:%f" early late] == 2} {
      set time [dict get [dict create early $early late $late mid [expr {($early + $late) / 2}]] $side]
      return [expr {$time - $edge}]
    }
  }
  return ""
}

# mean, earliest and latest arrival
proc clock_arrival_range {pins clock corner} {
  set total 0.0
  set count 0
  set first inf
  set last  -inf
  foreach pin $pins {
    set time [clock_rise_arrival $pin $clock $corner]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      set first [expr {min($first, $time)}]
      set last  [expr {max($last, $time)}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_branches: $clock reaches none of [llength $pins] pins at $corner"
  }
  return [list [expr {$total / $count}] $first $last]
}

proc clock_mean_arrival {pins clock corner} {
  return [lindex [clock_arrival_range $pins $clock $corner] 0]
}

proc clock_corners {} {
  return $::env(CORNERS)
}

# Clock pins of the launching and capturing register of every path from
# clk_adc into a rising clk_dsp register.
proc clock_crossing_pairs {} {
  set pairs {}
  foreach path [find_timing_paths -path_delay max -from [get_clocks clk_adc] -rise_to [get_clocks clk_dsp] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set launch  [[[get_property $path startpoint] instance] find_pin CLK]
    set capture [[[get_property $path endpoint] instance] find_pin CLK]
    if {$launch ne "NULL" && $capture ne "NULL"} {
      lappend pairs [list $launch $capture]
    }
  }
  return $pairs
}

# ------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------
proc clock_remove_cell {db_inst} {
  set input  [[$db_inst findITerm A] getNet]
  set output [[$db_inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $db_inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $db_inst
  odb::dbNet_destroy $output
}

# Delay cells go in front of the load pin, largest first, until the gap
# is within the tolerance. A cell that overshoots is taken out again.
proc clock_close_gap {load gap_proc location name group} {
  set block [ord::get_db_block]
  set gap [$gap_proc]
  set added {}
  foreach cell $::clock_delay_cells {
    while {[lindex $gap 0] > $::clock_tolerance} {
      set inst [insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
        -buffer_name ${name}_delay -net_name ${name}_delay]
      set db_inst [$block findInst [get_full_name $inst]]
      set next [$gap_proc]
      if {[lindex $next 0] < -$::clock_tolerance} {
        clock_remove_cell $db_inst
        break
      }
      if {$group ne "NULL"} {
        $group addInst $db_inst
      }
      lappend added $cell
      set gap $next
    }
  }
  return [list $gap $added]
}

proc clock_keep_cells {keep} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::clock_built_cells [$inst getName]]} {
      if {$keep} {
        set_dont_touch [$inst getName]
      } else {
        unset_dont_touch [$inst getName]
      }
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------
# Delay cells of an earlier call are taken out first, so that each call
# matches the branches to the parasitics of its own stage.
proc clock_balance_branches {report_file} {
  set block [ord::get_db_block]
  clock_keep_cells 0
  foreach inst [$block getInsts] {
    if {[regexp {_delay\d*$} [$inst getName]] && [regexp $::clock_built_cells [$inst getName]]} {
      clock_remove_cell $inst
    }
  }

  set report [open $report_file w]
  puts $report [format "%-24s %-10s %8s %8s %8s %8s  %s" branch clock slow_ns fast_ns left_slow left_fast cells]

  # The controller's registers must see the clock when the leaves do, so
  # their branch is delayed by the tree's latency behind the gate.
  array set tree_latency {}
  foreach {controller clock} $::clock_controllers {
    set own {}
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[string match $controller.* [get_full_name $pin]]} {
        lappend own $pin
      } else {
        lappend leaves $pin
      }
    }
    if {[llength $own] == 0 || [llength $leaves] == 0} {
      error "clock_branches: $clock has [llength $own] controller registers and [llength $leaves] leaves"
    }
    set mux_input [get_pins $controller.u_clock_mux.u_cell/A0]
    set ::clock_leaf_mean {}
    foreach corner [clock_corners] {
      lassign [clock_arrival_range $leaves $clock $corner] mean first last
      dict set ::clock_leaf_mean $corner $mean
      set mux_time [clock_rise_arrival $mux_input $clock $corner]
      set tree_latency($controller,$corner) [expr {$mean - $mux_time}]
      set ::clock_tree_span($controller,$corner) [list [expr {$first - $mux_time}] [expr {$last - $mux_time}]]
    }

    set ::clock_gap_pins  $own
    set ::clock_gap_clock $clock
    proc branch_gap {} {
      return [lmap corner [clock_corners] {
        expr {[dict get $::clock_leaf_mean $corner] - [clock_mean_arrival $::clock_gap_pins $::clock_gap_clock $corner]}
      }]
    }
    set head [$block findInst [get_full_name [lindex [get_cells ${controller}_branch_head*] 0]]]
    set box  [$head getBBox]
    set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    # The gate's latch must still see the new enable while the clock is low.
    set before [branch_gap]
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    if {[tcl::mathfunc::max {*}$before] >= $half} {
      error "clock_branches: $controller needs [join $before /] ns of branch delay, over half the period of $clock"
    }
    lassign [clock_close_gap "[$head getName]/A" branch_gap $location ${controller}_branch \
      [$block findGroup $controller]] after added
    puts $report [format "%-24s %-10s %8.3f %8.3f %8.3f %8.3f  %s" $controller $clock \
      {*}$before {*}$after [join $added ,]]
    puts "Clock branch: $controller gap [join $before /] ns closed to [join $after /] with [llength $added] cells"
  }

  # In shift both trees hang from clk_shift. Each tree's leaves see the
  # shift clock at its mux input plus the tree's latency behind the mux,
  # and the mux input of the earlier tree is delayed by the difference.
  set ::clock_shift_inputs {}
  foreach {controller clock} $::clock_controllers {
    lappend ::clock_shift_inputs [get_pins $controller.u_clock_mux.u_cell/A1]
  }
  set ::clock_shift_names [dict keys $::clock_controllers]
  set ::clock_shift_tree  [array get tree_latency]
  proc shift_arrivals {corner} {
    array set tree $::clock_shift_tree
    return [lmap pin $::clock_shift_inputs controller $::clock_shift_names {
      expr {[clock_rise_arrival $pin clk_shift $corner] + $tree($controller,$corner)}
    }]
  }
  lassign [shift_arrivals [lindex [clock_corners] 0]] first second
  set ::clock_shift_late [expr {$first >= $second ? 0 : 1}]
  proc shift_gap {} {
    return [lmap corner [clock_corners] {
      set times [shift_arrivals $corner]
      expr {[lindex $times $::clock_shift_late] - [lindex $times [expr {1 - $::clock_shift_late}]]}
    }]
  }
  set early [lindex $::clock_shift_names [expr {1 - $::clock_shift_late}]]
  set box [[$block findInst $early.u_clock_mux.u_cell] getBBox]
  set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
  set before [shift_gap]
  lassign [clock_close_gap [get_full_name [lindex $::clock_shift_inputs [expr {1 - $::clock_shift_late}]]] \
    shift_gap $location clk_shift_$early [$block findGroup $early]] after added
  puts $report [format "%-24s %-10s %8.3f %8.3f %8.3f %8.3f  %s" $early clk_shift \
    {*}$before {*}$after [join $added ,]]
  puts "Clock branch: clk_shift into $early gap [join $before /] ns closed to [join $after /] with [llength $added] cells"

  # In shift the paths from clk_adc into clk_dsp are timed for hold
  # between the two trees, launched early and captured late, though the
  # functional constraints leave their hold out. The adc tree's shift
  # input is delayed until no such path is captured later than launched,
  # or until the skew across both trees would pass 0.5 ns, which keeps
  # 0.1 ns of the 0.6 ns limit for the routed wires. Hold repair pads the
  # rest. Each tree's part behind its mux is read on its own clock.
  proc shift_skew {} {
    return [lmap corner [clock_corners] {
      set first inf
      set last  -inf
      foreach controller {u_dsp_clock_controller u_adc_clock_controller} {
        set shift_time [clock_rise_arrival [get_pins $controller.u_clock_mux.u_cell/A1] clk_shift $corner]
        lassign $::clock_tree_span($controller,$corner) early late
        set first [expr {min($first, $shift_time + $early)}]
        set last  [expr {max($last, $shift_time + $late)}]
      }
      expr {$last - $first}
    }]
  }
  set ::clock_crossings [clock_crossing_pairs]
  proc crossing_gap {} {
    set dsp_shift [get_pins u_dsp_clock_controller.u_clock_mux.u_cell/A1]
    set adc_shift [get_pins u_adc_clock_controller.u_clock_mux.u_cell/A1]
    set dsp_mux   [get_pins u_dsp_clock_controller.u_clock_mux.u_cell/A0]
    set adc_mux   [get_pins u_adc_clock_controller.u_clock_mux.u_cell/A0]
    return [lmap corner [clock_corners] {
      set late  [expr {[clock_rise_arrival $dsp_shift clk_shift $corner late] - [clock_rise_arrival $dsp_mux clk_dsp $corner late]}]
      set early [expr {[clock_rise_arrival $adc_shift clk_shift $corner early] - [clock_rise_arrival $adc_mux clk_adc $corner early]}]
      set gap -inf
      foreach pair $::clock_crossings {
        lassign $pair launch capture
        set gap [expr {max($gap, $late + [clock_rise_arrival $capture clk_dsp $corner late] -
                                 $early - [clock_rise_arrival $launch clk_adc $corner early])}]
      }
      set gap
    }]
  }
  set adc_input [get_full_name [get_pins u_adc_clock_controller.u_clock_mux.u_cell/A1]]
  set box [[$block findInst u_adc_clock_controller.u_clock_mux.u_cell] getBBox]
  set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
  set before [crossing_gap]
  set added {}
  while {[llength $::clock_crossings] > 0 && [tcl::mathfunc::max {*}[crossing_gap]] > 0.0} {
    set inst [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $adc_input] -location $location \
      -buffer_name clk_shift_u_adc_clock_controller_delay -net_name clk_shift_u_adc_clock_controller_delay]
    set db_inst [$block findInst [get_full_name $inst]]
    if {[tcl::mathfunc::max {*}[shift_skew]] > $::clock_shift_skew} {
      clock_remove_cell $db_inst
      break
    }
    set group [$block findGroup u_adc_clock_controller]
    if {$group ne "NULL"} {
      $group addInst $db_inst
    }
    lappend added sg13g2_buf_2
  }
  set after [crossing_gap]
  puts $report [format "%-24s %-10s %8.3f %8.3f %8.3f %8.3f  %s" crossings clk_shift \
    {*}$before {*}$after [join $added ,]]
  puts "Clock branch: [llength $::clock_crossings] paths from clk_adc into clk_dsp, gap [join $before /] ns closed to [join $after /] with [llength $added] cells, shift skew [join [shift_skew] /] ns"
  close $report

  # Repair would size or remove the hand-built trunks, branches and port
  # buffers.
  puts "Clock branches: [clock_keep_cells 1] hand-built cells kept as they are"
}
