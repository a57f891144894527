# ------------------------------------------------------------------
# held_pin_buffers.tcl: buffered test controls at functional gates
# ------------------------------------------------------------------
# In functional mode test_mode and scan_en are held by case analysis.
# Sign-off's timer still merges the slow edges of their wires into the
# output slew of every gate where they meet functional logic, while the
# timing views are written by a timer that leaves held pins out, so the
# views came out fast at cmd_ready. Each such pin gets a buffer of its
# own beside the gate, and both timers then read the same output slew.
set block [ord::get_db_block]
set constraints [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]

# Ports held in functional mode
set file [open $constraints]
set held [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports (\w+)\]$} [read $file]]
close $file
if {[llength $held] == 0} {
  error "held_pin_buffers: no port held by case analysis in $constraints"
}

# Pins that only the case analysis holds
proc case_held_pins {held} {
  set ports {}
  foreach {line value port} $held {
    lappend ports [get_ports $port]
  }
  set given [lmap port $ports { sta::pin_case_logic_value [sta::get_port_pin $port] }]
  foreach port $ports {
    unset_case_analysis $port
  }
  set free {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend free $pin
    }
  }
  foreach {line value port} $held {
    set_case_analysis $value [get_ports $port]
  }
  set pins {}
  foreach pin $free {
    if {[get_property $pin direction] ne "input" || [sta::pin_sim_logic_value $pin] ni {0 1}} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $inst ref_name]]} {
      continue
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::pin_sim_logic_value $output] ni {0 1} && [llength [get_timing_edges -from $pin -to $output]]} {
        lappend pins $pin
        break
      }
    }
  }

  # The session keeps the case analysis that it had
  foreach port $ports value $given {
    if {$value ni {0 1}} {
      unset_case_analysis $port
    }
  }
  return $pins
}

# One buffer a pin, beside its gate
set buffers 0
foreach pin [case_held_pins $held] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box  [$inst getBBox]
  set x [$block dbuToMicrons [$box xMin]]
  set y [$block dbuToMicrons [$box yMin]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list $x $y] \
                -buffer_name held_pin_buffer -net_name held_pin]
  set_dont_touch $buffer
  incr buffers
}
puts "Held pins: $buffers test control pins at functional gates buffered"
