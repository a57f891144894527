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

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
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
# Clock controllers beside their clock pins
# ------------------------------------------------------------------
# Each controller is fenced in a small box. The dsp one sits below the
# north gap, clear of the strips along the north edge, and the adc one
# in the inner corner next to the ADC bus.
proc fence {controller x_min y_min x_max y_max} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $controller]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
  set group [odb::dbGroup_create $region $controller]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $controller.* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "pins: no cell of $controller"
  }
  puts [format "Pins: %d cells of %s fenced in %.1f %.1f %.1f %.1f" $count $controller \
    $x_min $y_min $x_max $y_max]
}

set fence_size 40.0

set clock_x   [microns [[[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox] xCenter]]
set strip_y   [microns [[[$block findInst u_time_reorder.u_time_buffer.u_macro] getBBox] yMin]]
set fence_top [expr {$strip_y - $halo_y}]
fence u_dsp_clock_controller [expr {$clock_x - $fence_size / 2}] [expr {$fence_top - $fence_size}] \
  [expr {$clock_x + $fence_size / 2}] $fence_top

set corner_x [expr {$notch_x + [microns [expr {[$core xMin] - [$die xMin]}]]}]
set corner_y [expr {$notch_y + [microns [expr {[$core yMin] - [$die yMin]}]]}]
fence u_adc_clock_controller $corner_x [expr {$corner_y - $fence_size}] \
  [expr {$corner_x + $fence_size}] $corner_y
