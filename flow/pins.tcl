# ------------------------------------------------------------------
# pins.tcl: pins on the edges facing their logic
# ------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ports by pattern, buses in index order; an empty name leaves a slot free
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {$pattern eq ""} {
      lappend names ""
      continue
    }
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Each pin lies inside the die with its outer end on the edge, centered
# on a track of its layer.
proc place_row {names layer edge boundary start step} {
  set length 1.2
  set width  0.26
  set position $start
  foreach name $names {
    if {$name ne ""} {
      switch $edge {
        north { place_pin -pin_name $name -layer $layer -pin_size [list $width $length] \
                  -location [list $position [expr {$boundary - $length / 2}]] }
        east  { place_pin -pin_name $name -layer $layer -pin_size [list $length $width] \
                  -location [list [expr {$boundary - $length / 2}] $position] }
        notch { place_pin -pin_name $name -layer $layer -pin_size [list $length $width] \
                  -location [list [expr {$boundary + $length / 2}] $position] }
      }
    }
    set position [expr {$position + $step}]
  }
}

proc on_track {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# ------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------
# The notch's inner corner is the one vertex inside the bounding box.
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [microns $x]
    set notch_y [microns $y]
  }
}
set north [microns [$die yMax]]
set east  [microns [$die xMax]]

lassign $::env(MACRO_PLACE_HALO) halo_x
set vertical_pitch   0.48
set horizontal_pitch 0.42
set edge_step        [expr {4 * $horizontal_pitch}]

# ------------------------------------------------------------------
# North gap: command, response, reset, clocks and test
# ------------------------------------------------------------------
# The gap lies between the delay lines and the time reorder, outside
# their halos.
set gap_west [expr {[microns [[[$block findInst u_fft.u_delay128.u_macro] getBBox] xMax]] + $halo_x}]
set gap_east [expr {[microns [[[$block findInst u_time_reorder.u_time_buffer.u_macro] getBBox] xMin]] - $halo_x}]

set north_pins [port_names {
  cmd_data* cmd_last cmd_valid cmd_ready dsp_rst_n test_mode test_trigger scan_en scan_in*
  "" clk_dsp ""
  clk_shift scan_out* rsp_ready rsp_valid rsp_last rsp_data*
}]

set slots [llength $north_pins]
set step  [expr {$vertical_pitch * floor(($gap_east - $gap_west) / ($slots + 1) / $vertical_pitch)}]
set step  [expr {min($step, 3 * $vertical_pitch)}]
if {$step < 2 * $vertical_pitch} {
  error "pins: the north gap of [expr {$gap_east - $gap_west}] um cannot hold $slots pins"
}
set start [on_track [expr {($gap_west + $gap_east - ($slots - 1) * $step) / 2}] $vertical_pitch]
place_row $north_pins Metal4 north $north $start $step

# ------------------------------------------------------------------
# Notch edge: ADC bus and clk_adc near the inner corner
# ------------------------------------------------------------------
set adc_pins [port_names {adc_rst_n adc_data* "" clk_adc "" adc_q}]
set start    [on_track [expr {$notch_y - 20.0 - ([llength $adc_pins] - 1) * $edge_step}] $horizontal_pitch]
place_row $adc_pins Metal3 notch $notch_x $start $edge_step

# ------------------------------------------------------------------
# East edge: correlator output at the middle
# ------------------------------------------------------------------
set out_pins [port_names {out_valid out_i* out_q*}]
set middle   [expr {([microns [$die yMin]] + $north) / 2}]
set start    [on_track [expr {$middle - ([llength $out_pins] - 1) * $edge_step / 2}] $horizontal_pitch]
place_row $out_pins Metal3 east $east $start $edge_step

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}

# ------------------------------------------------------------------
# adc clock controller beside its clock pin
# ------------------------------------------------------------------
# The adc controller is fenced in the inner corner next to the ADC bus.
# The dsp one is placed at its sinks' centroid after global placement.
set dbu        [$block getDbUnitsPerMicron]
set fence_size 40.0
set corner_x   [expr {$notch_x + [microns [expr {[$core xMin] - [$die xMin]}]]}]
set corner_y   [expr {$notch_y + [microns [expr {[$core yMin] - [$die yMin]}]]}]

set region [odb::dbRegion_create $block u_adc_clock_controller]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($corner_x * $dbu)}] [expr {round(($corner_y - $fence_size) * $dbu)}] \
  [expr {round(($corner_x + $fence_size) * $dbu)}] [expr {round($corner_y * $dbu)}]
set group [odb::dbGroup_create $region u_adc_clock_controller]

set count 0
foreach inst [$block getInsts] {
  if {[string match u_adc_clock_controller.* [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count == 0} {
  error "pins: no cell of u_adc_clock_controller"
}
puts [format "Pins: %d cells of u_adc_clock_controller fenced at %.1f %.1f" $count $corner_x $corner_y]
