# ------------------------------------------------------------------
# clock_controller.tcl: dsp clock controller at its sinks' centroid
# ------------------------------------------------------------------
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set controller u_dsp_clock_controller
set root       [$block findInst $controller.u_clock_mux.u_cell]
if {$root eq "NULL"} {
  error "clock_controller: $controller has no clock mux"
}

# ------------------------------------------------------------------
# Sinks behind buffers, inverters and register clock gates
# ------------------------------------------------------------------
set pending [list [[$root findITerm X] getNet]]
set seen    [dict create]
set sink_x  0.0
set sink_y  0.0
set sinks   0
while {[llength $pending] > 0} {
  set net     [lindex $pending end]
  set pending [lreplace $pending end end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || ($master eq "sg13g2_slgcp_1" && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK])} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      set box [$inst getBBox]
      set sink_x [expr {$sink_x + [$box xCenter]}]
      set sink_y [expr {$sink_y + [$box yCenter]}]
      incr sinks
    }
  }
}
if {$sinks == 0} {
  error "clock_controller: $controller clocks no register"
}
set centroid_x [expr {round($sink_x / $sinks)}]
set centroid_y [expr {round($sink_y / $sinks)}]

# ------------------------------------------------------------------
# Free box nearest the centroid
# ------------------------------------------------------------------
# Every row that the box crosses must span it, which keeps it off the
# notch, the macros and their halos. The centroid can fall under a strip,
# so boxes around it are tried in steps of 10 um, nearest first.
set fence_size [expr {round(40.0 * $dbu)}]
set step       [expr {round(10.0 * $dbu)}]

set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc on_rows {row_spans x_min y_min x_max y_max} {
  set crossed 0
  dict for {band spans} $row_spans {
    lassign $band low high
    if {$high <= $y_min || $low >= $y_max} {
      continue
    }
    incr crossed
    set spanned 0
    foreach span $spans {
      if {[lindex $span 0] <= $x_min && [lindex $span 1] >= $x_max} {
        set spanned 1
        break
      }
    }
    if {!$spanned} {
      return 0
    }
  }
  return [expr {$crossed > 0}]
}

set candidates {}
for {set i -40} {$i <= 40} {incr i} {
  for {set j -40} {$j <= 40} {incr j} {
    lappend candidates [list [expr {hypot($i, $j)}] [expr {$centroid_x + $i * $step}] [expr {$centroid_y + $j * $step}]]
  }
}
set fence ""
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance x y
  set x_min [expr {$x - $fence_size / 2}]
  set y_min [expr {$y - $fence_size / 2}]
  set x_max [expr {$x_min + $fence_size}]
  set y_max [expr {$y_min + $fence_size}]
  set clear 1
  foreach other $fences {
    lassign $other a_min b_min a_max b_max
    if {$x_min < $a_max && $a_min < $x_max && $y_min < $b_max && $b_min < $y_max} {
      set clear 0
      break
    }
  }
  if {$clear && [on_rows $row_spans $x_min $y_min $x_max $y_max]} {
    set fence [list $x_min $y_min $x_max $y_max]
    break
  }
}
if {$fence eq ""} {
  error "clock_controller: no free box within 400 um of the clk_dsp sink centroid"
}

# ------------------------------------------------------------------
# Fence and cells
# ------------------------------------------------------------------
lassign $fence x_min y_min x_max y_max
set region [odb::dbRegion_create $block $controller]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x_min $y_min $x_max $y_max
set group [odb::dbGroup_create $region $controller]

set count 0
foreach inst [$block getInsts] {
  if {[string match $controller.* [$inst getName]]} {
    $group addInst $inst
    set master [$inst getMaster]
    $inst setLocation [expr {($x_min + $x_max - [$master getWidth]) / 2}] \
                      [expr {($y_min + $y_max - [$master getHeight]) / 2}]
    $inst setPlacementStatus PLACED
    incr count
  }
}

puts [format "Clock controller: %d cells of %s fenced at %.1f %.1f, %.1f um from the centroid of %d sinks at %.1f %.1f" \
  $count $controller [expr {double($x_min + $x_max) / 2 / $dbu}] [expr {double($y_min + $y_max) / 2 / $dbu}] \
  [expr {hypot(($x_min + $x_max) / 2 - $centroid_x, ($y_min + $y_max) / 2 - $centroid_y) / $dbu}] \
  $sinks [expr {double($centroid_x) / $dbu}] [expr {double($centroid_y) / $dbu}]]
