# ------------------------------------------------------------------
# boundary_registers.tcl: interface registers fenced at their pins
# ------------------------------------------------------------------
# Left to itself, the placer puts the registers of the command, response
# and sample interfaces next to the logic that they serve, 700 to 1,000 um
# from their pins, and the pins then see the whole wire. Each interface
# gets a fence against the core edge under its pins, which holds the
# registers that launch or capture its ports and the gates between them
# and the pins. The fences steer global placement only and are taken off
# after it (global_place_post.tcl), because the legalizer keeps every
# other cell out of a fence, port, clock and repair buffers included.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set fence_margin  [expr {round(10.0 * $dbu)}]
set fence_depth   [expr {round(20.0 * $dbu)}]
set fence_density 0.4

set interfaces {
  command {cmd_data[*] cmd_last cmd_valid cmd_ready rsp_data[*] rsp_last rsp_valid rsp_ready}
  samples {out_i[*] out_q[*] out_valid}
}

# ------------------------------------------------------------------
# Cells at the ports
# ------------------------------------------------------------------
# An input's cells are those from its pin up to the registers that
# capture it, an output's those from the registers that launch it on to
# its pin. Constants of the mode cut the walk, so the held test controls
# add nothing.
proc boundary_cells {ports} {
  set names {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -only_cells -flat]
    }
    foreach cell $cells {
      if {[get_full_name $cell] ne ""} {
        lappend names [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $names]
}

# ------------------------------------------------------------------
# Fence boxes
# ------------------------------------------------------------------
# A box spans the pins along their edge with a margin, and reaches into
# the core as far as its cells need at the fence density. Every row
# that it crosses must span it, which keeps it off macros and halos.
proc rows_span {x_min y_min x_max y_max} {
  set crossed 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    if {[$box xMin] > $x_min || [$box xMax] < $x_max} {
      return 0
    }
    incr crossed
  }
  return [expr {$crossed > 0}]
}

set report [open $::env(REPORTS_DIR)/boundary_fences.rpt w]
puts $report [format "%-10s %6s %6s %9s %10s %10s %10s %10s" fence ports cells registers x_min_um y_min_um x_max_um y_max_um]

foreach {name patterns} $interfaces {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  set cells [boundary_cells $ports]
  set registers 0
  foreach cell $cells {
    if {[[[$block findInst $cell] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} {
    error "boundary_registers: no register launches or captures the $name ports"
  }

  set pin_x {}
  set pin_y {}
  foreach port $ports {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    lappend pin_x [$box xCenter]
    lappend pin_y [$box yCenter]
  }
  set area 0
  foreach cell $cells {
    set master [[$block findInst $cell] getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }

  set low_x  [tcl::mathfunc::min {*}$pin_x]
  set high_x [tcl::mathfunc::max {*}$pin_x]
  set low_y  [tcl::mathfunc::min {*}$pin_y]
  set high_y [tcl::mathfunc::max {*}$pin_y]
  if {$low_y > [$core yMax]} {
    set span  [expr {$high_x - $low_x + 2 * $fence_margin}]
    set depth [expr {max($fence_depth, round($area / $fence_density / $span))}]
    set box [list [expr {$low_x - $fence_margin}] [expr {[$core yMax] - $depth}] \
                  [expr {$high_x + $fence_margin}] [$core yMax]]
  } elseif {$low_x > [$core xMax]} {
    set span  [expr {$high_y - $low_y + 2 * $fence_margin}]
    set depth [expr {max($fence_depth, round($area / $fence_density / $span))}]
    set box [list [expr {[$core xMax] - $depth}] [expr {$low_y - $fence_margin}] \
                  [$core xMax] [expr {$high_y + $fence_margin}]]
  } else {
    error "boundary_registers: the $name pins lie on no north or east edge"
  }
  if {![rows_span {*}$box]} {
    error "boundary_registers: the $name fence [lmap value $box {expr {$value / $dbu}}] crosses a macro or the notch"
  }

  # ------------------------------------------------------------------
  # Fence and group
  # ------------------------------------------------------------------
  set region [odb::dbRegion_create $block ${name}_boundary]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${name}_boundary]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
  }

  lassign $box x_min y_min x_max y_max
  puts $report [format "%-10s %6d %6d %9d %10.1f %10.1f %10.1f %10.1f" $name [llength $ports] [llength $cells] $registers \
    [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
  puts [format "Boundary registers: %d cells, %d of them registers, of the %s ports fenced in %.0f x %.0f um at their pins" \
    [llength $cells] $registers $name [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}]]
}
close $report
