# ------------------------------------------------------------------
# handoff_compare.tcl: port timing of the flat block or its view
# ------------------------------------------------------------------
set side   $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_DIR)
set sdc    $::env(HANDOFF_SDC)
set design $::env(DESIGN_NAME)
set rows   $::env(CHECK_DIR)/${side}_$corner.rows

# input transitions at which both sides are read, in ns
set slews {0.0 0.2}

# ------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------
if {$side eq "flat"} {
  # HANDOFF_LIBERTY can name other copies of the libraries for a trial.
  set libraries [expr {[info exists ::env(HANDOFF_LIBERTY)] ? $::env(HANDOFF_LIBERTY) \
                         : $::env([string toupper $corner]_LIB_FILES)}]
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef

  # The constraints that the view was written from, so that drivers,
  # loads and derates are the same on both sides.
  read_sdc $sdc

  # Every clocked port delay starts at its clock's edge, and the
  # reference pin of the port budgets goes with it.
  set file [open $sdc]
  set text [read $file]
  close $file
  set port_clock {}
  foreach {line clock port} [regexp -all -inline -line \
      {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $text] {
    dict set port_clock $port $clock
  }
  dict for {port clock} $port_clock {
    unset_input_delay [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
  }
}

# ------------------------------------------------------------------
# View in a wrapper
# ------------------------------------------------------------------
# The wrapper joins every pin of the view to a port of the same name,
# so a path from a port starts at the view's pin with no wire.
if {$side eq "view"} {
  read_liberty $views/${design}_$corner.lib
  set cell [get_lib_cells */$design]

  set inputs  {}
  set outputs {}
  set widths  {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
        dict set widths $bus [expr {$bit + 1}]
      }
      set name $bus
    }
    switch [get_property $pin direction] {
      input  { lappend inputs $name }
      output { lappend outputs $name }
    }
  }
  set inputs  [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]

  set wrapper $::env(CHECK_DIR)/wrapper_$corner.v
  set file [open $wrapper w]
  puts $file "module wrapper ([join [concat $inputs $outputs] {, }]);"
  foreach {direction names} [list input $inputs output $outputs] {
    foreach name $names {
      set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
      puts $file "  $direction ${range}$name;"
    }
  }
  set connections [lmap name [concat $inputs $outputs] { format ".%s(%s)" $name $name }]
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design wrapper

  # Clocks as the chip gives them, with no derate of its own, and each
  # port delay at the edge of the view's related clock.
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[string match "create_clock *" $line]} {
      eval $line
    }
  }
  close $file
  set_propagated_clock [all_clocks]
  set_load 0.020 [all_outputs]

  set related {}
  foreach arc_set [$cell timing_arc_sets] {
    switch [$arc_set role] {
      setup - hold   { set command set_input_delay }
      "Reg Clk to Q" { set command set_output_delay }
      default        { continue }
    }
    dict lappend related [list $command [get_name [$arc_set to]]] [get_name [$arc_set from]]
  }
  dict for {key clocks} $related {
    lassign $key command pin
    set add {}
    foreach clock [lsort -unique $clocks] {
      $command 0 -clock $clock {*}$add [get_ports $pin]
      set add -add_delay
    }
  }
}

# ------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------
# The view leaves clock uncertainty to the chip, so neither side has it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# Setup is the data delay less the capture clock's latency plus the
# register's setup time, and hold the latency plus hold time less the
# data delay: the figures that a view's setup and hold arcs carry. Clock
# to output is the arrival at the port after the launching edge. Delays
# are taken between the path's own points, because a path end adds the
# cycle by which its launch and capture edges are apart.
proc data_delay {path} {
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc keep {worst key value larger} {
  upvar $worst table
  if {![dict exists $table $key] || ($larger ? $value > [dict get $table $key] : $value < [dict get $table $key])} {
    dict set table $key $value
  }
}

proc input_rows {file port slew} {
  foreach edge {rise fall} {
    foreach {kind delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path is_unconstrained] || [$path target_clk] eq "NULL"} continue
        set latency [expr {[$path target_clk_delay] * 1e9}]
        set margin  [expr {[$path margin] * 1e9}]
        set data    [data_delay $path]
        set clock   [get_name [$path target_clk]]:[dict get {^ rise v fall} [[$path target_clk_edge] transition]]
        keep worst $clock [expr {$kind eq "setup" ? $data - $latency + $margin : $latency + $margin - $data}] 1
      }
      dict for {clock value} $worst {
        puts $file [format "%-10s %-14s %-4s %-14s %.2f %8.4f" $kind $port $edge $clock $slew $value]
      }
    }
  }
}

proc output_rows {file port slew} {
  foreach edge {rise fall} {
    foreach {kind delay} {output_max max output_min min} {
      set worst {}
      foreach path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay \
                      -group_path_count 100 -endpoint_path_count 1] {
        if {[$path is_unconstrained]} continue
        set points [get_property $path points]
        set clock  [get_name [get_property $path startpoint_clock]]:rise
        keep worst $clock [get_property [lindex $points end] arrival] [expr {$delay eq "max"}]
      }
      dict for {clock value} $worst {
        puts $file [format "%-10s %-14s %-4s %-14s %.2f %8.4f" $kind $port $edge $clock $slew $value]
      }
    }
  }
}

set inputs  [lsort [lmap port [all_inputs -no_clocks] { get_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_name $port }]]
set file    [open $rows w]
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  foreach port $inputs {
    input_rows $file $port $slew
  }
  foreach port $outputs {
    output_rows $file $port $slew
  }
}

# Outside shift the functional clocks do not reach scan_out, which has
# no check in the flat constraints but an arc in the view. Its arrival
# is read with that exception taken away.
if {$side eq "flat"} {
  unset_path_exceptions -from [get_clocks {clk_adc clk_dsp}] -to [get_ports {scan_out[*]}]
  foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach port [lsearch -all -inline $outputs {scan_out*}] {
      output_rows $file $port $slew
    }
  }
}
close $file
puts "Rows: [exec wc -l < $rows] of the $side side at the $corner corner in $rows"
