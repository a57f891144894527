# ------------------------------------------------------------------
# clock_tree_report.tcl: insertion delay and skew per domain and mode
# ------------------------------------------------------------------
set repository      [file dirname [file dirname [file normalize [info script]]]]
set modes           {func shift capture}
set corners         {slow fast}
set insertion_limit 2.7
set skew_limit      0.6

set stage  $::env(LAYOUT_STAGE)
set report $::env(REPORTS_DIR)/${stage}_clock_tree.rpt
set rows   $::env(REPORTS_DIR)/${stage}_clock_tree

# ------------------------------------------------------------------
# One mode at one corner
# ------------------------------------------------------------------
if {[info exists ::env(CLOCK_MODE)]} {
  set mode   $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)

  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  set ::clock_tree_built 1
  read_sdc $repository/constraints/$mode.sdc

  # Routed stages are extracted, earlier ones estimated from placement.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # Timing sees an extraction only once it is read back as SPEF.
  if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $rows.$mode.$corner.spef
    read_spef $rows.$mode.$corner.spef
    file delete $rows.$mode.$corner.spef
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics placement
  }

  # A first timing update prints its messages before the pins are read.
  worst_slack -max

  # Register clock pins behind the register clock gates and their copies
  set gated [dict create]
  foreach gate [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
      foreach pin [get_fanout -from $output -endpoints_only] {
        if {[get_property $pin is_register_clock]} {
          dict set gated [get_full_name $pin] 1
        }
      }
    }
  }

  # Every register and SRAM clock pin, the controllers' own included.
  # Each rises on its active edge, so the arrival of a rise at the pin is
  # read, from the rising or the falling edge of each clock.
  set times [dict create]
  set unclocked {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set found 0
    foreach line [split $text \n] {
      if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) } $line]} {
        continue
      }
      if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late]} {
        error "clock_tree_report: unread arrival at [get_full_name $pin]: $line"
      }
      if {$late eq "---"} {
        continue
      }
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock_tree_report: unread arrival at [get_full_name $pin]: $line"
      }
      # Every clock of the block has the default waveform.
      set shift [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2}]
      dict lappend times $clock [list [expr {$late - $shift}] [get_full_name $pin]]
      set found 1
    }
    if {!$found} {
      lappend unclocked [get_full_name $pin]
    }
  }

  set file [open $rows.$mode.$corner w]
  puts $file [list parasitics $parasitics]
  puts $file [list unclocked $unclocked]
  puts $file [list gated [dict size $gated]]
  dict for {clock arrivals} $times {
    set sorted [lsort -real -index 0 $arrivals]
    set total 0.0
    set behind_gates 0
    foreach arrival $arrivals {
      set total [expr {$total + [lindex $arrival 0]}]
      incr behind_gates [dict exists $gated [lindex $arrival 1]]
    }
    lassign [lindex $sorted 0] earliest first_pin
    lassign [lindex $sorted end] latest last_pin
    puts $file [list clock $clock [llength $arrivals] $behind_gates $earliest \
      [expr {$total / [llength $arrivals]}] $latest $first_pin $last_pin]
  }
  close $file
  exit
}

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------
# Sign-off times each mode at each corner in a session of its own, so this
# script starts itself once for each, with CLOCK_MODE and CLOCK_CORNER set.
set executable [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
foreach mode $modes {
  foreach corner $corners {
    file delete $rows.$mode.$corner
    set ::env(CLOCK_MODE)   $mode
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec $executable -exit [info script] > $rows.$mode.$corner.log 2>@1} message]} {
      error "clock_tree_report: the $mode session at $corner failed ($rows.$mode.$corner.log)"
    }
  }
}
unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
# Insertion is the latest arrival from the clock pin, derates included,
# and skew the spread of the latest arrivals over the domain's pins. Every
# register behind a register clock gate must be reached through its gate
# by one of the clocks, and is counted among that clock's sinks.
set file [open $report w]
puts $file "Clock tree of $stage: insertion limit $insertion_limit ns, skew limit $skew_limit ns"
puts $file [format "%-8s %-6s %-10s %6s %6s %8s %8s %8s %8s  %-6s %s" \
  mode corner clock sinks gated first_ns mean_ns last_ns skew_ns result "earliest / latest pin"]
set failures 0
foreach mode $modes {
  foreach corner $corners {
    if {![file exists $rows.$mode.$corner]} {
      error "clock_tree_report: the $mode session at $corner left no figures"
    }
    set input [open $rows.$mode.$corner]
    set clocks 0
    set gated_pins 0
    set gated_sinks 0
    foreach line [split [read $input] \n] {
      switch [lindex $line 0] {
        parasitics {
          set parasitics [lindex $line 1]
        }
        unclocked {
          foreach pin [lindex $line 1] {
            puts $file [format "%-8s %-6s no clock at %s  FAIL" $mode $corner $pin]
            incr failures
          }
        }
        gated {
          set gated_pins [lindex $line 1]
        }
        clock {
          lassign $line - clock sinks behind_gates earliest mean latest first_pin last_pin
          set skew   [expr {$latest - $earliest}]
          set result PASS
          if {$latest > $insertion_limit || $skew > $skew_limit} {
            set result FAIL
            incr failures
          }
          puts $file [format "%-8s %-6s %-10s %6d %6d %8.3f %8.3f %8.3f %8.3f  %-6s %s / %s" \
            $mode $corner $clock $sinks $behind_gates $earliest $mean $latest $skew $result $first_pin $last_pin]
          incr gated_sinks $behind_gates
          incr clocks
        }
      }
    }
    close $input
    if {$gated_sinks < $gated_pins} {
      puts $file [format "%-8s %-6s %d of %d registers behind clock gates reached by no clock  FAIL" \
        $mode $corner [expr {$gated_pins - $gated_sinks}] $gated_pins]
      incr failures
    }
    if {$clocks == 0} {
      error "clock_tree_report: the $mode session at $corner found no clock at any register"
    }
  }
}
puts $file "Parasitics: $parasitics"
close $file

puts [exec cat $report]
if {$failures > 0} {
  error "clock_tree_report: $failures rows over the limits ($report)"
}
puts "Clock tree: every domain within $insertion_limit ns of insertion and $skew_limit ns of skew"
