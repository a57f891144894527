# ------------------------------------------------------------------
# macro_clocks.tcl: read clocks of the 512-word SRAMs taken early
# ------------------------------------------------------------------
# At the slow corner the 512-word SRAMs give their read data 6.56 ns after
# the clock (6.88 ns with the late derate), which leaves no room at the
# speed grade's 7.398 ns for the capture register's setup and the clock
# uncertainty. After the tree, the clock pin of each such SRAM's read port
# is moved up its tree, through buffers or pairs of inverters, one level
# at a time, while its worst read path at the slow corner lies below
# MACRO_CLOCK_MARGIN and the level above still arrives no more than
# MACRO_CLOCK_SKEW before the latest register of the clock. Sourced by the
# step after the tree, before timing repair; skipped where
# MACRO_CLOCK_MARGIN is unset.
# master, read clock pin and read data bus
set ::macro_clock_ports {
  {RM_IHPSG13_2P_512x32_c2_bm_bist B_CLK B_DOUT}
  {RM_IHPSG13_1P_512x32_c2_bm_bist CLK   DOUT}
}

# worst setup slack of the paths out of an SRAM's read port
proc macro_read_slack {inst data} {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $inst/$data*] \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return inf }
  get_property $path slack
}

# latest rising arrival at a register clock pin of the clock, any corner
proc macro_latest_register {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock]} { lappend pins $pin }
  }
  set latest {}
  foreach corner [clock_corners] {
    lassign [clock_arrival_range $pins $clock $corner] mean first last
    lappend latest $last
  }
  return $latest
}

proc macro_arrival {pin clock} {
  lmap corner [clock_corners] { clock_rise_arrival $pin $clock $corner }
}

# The net one level above a clock net, through a buffer, or two levels
# through a pair of inverters, and the cells passed; empty at the root.
proc macro_parent_net {net} {
  set passed {}
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      # a buffer passes the clock unchanged
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
    } else {
      return {}
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} { return {} }
    lappend passed [$driver getName]
    set net $input
    if {$inversions % 2 == 0} { return [list $net $passed] }
  }
}

proc macro_clocks_early {report_file} {
  set block [ord::get_db_block]
  set margin $::env(MACRO_CLOCK_MARGIN)
  set skew   $::env(MACRO_CLOCK_SKEW)
  set report [open $report_file w]
  puts $report "Read clocks of the 512-word SRAMs: aim $margin ns of read slack, at most $skew ns before the latest register"
  puts $report [format "%-48s %-6s %-8s %8s %8s %17s %17s %17s  %s" instance pin clock before after \
    "arrival before" "arrival after" "latest register" "cells passed"]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set entry [lsearch -inline -index 0 -exact $::macro_clock_ports $master]
    if {$entry eq ""} continue
    lassign $entry master clock_pin data
    set name [$inst getName]
    set iterm [$inst findITerm $clock_pin]
    set pin [get_pins $name/$clock_pin]
    set clock ""
    foreach candidate {clk_dsp clk_adc} {
      if {[clock_rise_arrival $pin $candidate [lindex [clock_corners] 0]] ne ""} { set clock $candidate; break }
    }
    if {$clock eq ""} { error "macro_clocks: $name/$clock_pin carries neither functional clock" }
    set floor [lmap last [macro_latest_register $clock] { expr {$last - $skew} }]
    set before [macro_read_slack $name $data]
    set arrival_before [macro_arrival $pin $clock]
    set passed {}
    set slack $before
    while {$slack < $margin} {
      set parent [macro_parent_net [$iterm getNet]]
      if {$parent eq ""} break
      lassign $parent net cells
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      set low 0
      foreach time [macro_arrival $pin $clock] bound $floor {
        if {$time < $bound} { set low 1 }
      }
      if {$low} {
        $iterm disconnect
        $iterm connect $old
        estimate_parasitics -placement
        break
      }
      lappend passed {*}$cells
      set slack [macro_read_slack $name $data]
    }
    puts $report [format "%-48s %-6s %-8s %8.3f %8.3f %17s %17s %17s  %s" $name $clock_pin $clock $before $slack \
      [join [lmap t $arrival_before {format %.3f $t}] /] [join [lmap t [macro_arrival $pin $clock] {format %.3f $t}] /] \
      [join [lmap t [macro_latest_register $clock] {format %.3f $t}] /] [join $passed ,]]
    puts "Macro clock: $name/$clock_pin read slack $before -> $slack ns, [llength $passed] cells passed"
  }
  close $report
}
