# ------------------------------------------------------------------
# macros.tcl: SRAM strips along the edges of the L
# ------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Arms and grid from the rows
# ------------------------------------------------------------------
set west_arm_y  [$core yMax]
set south_arm_x [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin]} {
    set west_arm_y [expr {min($west_arm_y, [$box yMin])}]
  }
  if {[$box yMin] == [$core yMin]} {
    set south_arm_x [expr {min($south_arm_x, [$box xMin])}]
  }
}
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]

set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Locations snap to the sites and rows, so that cut rows end cleanly.
proc snap {value origin step round_up} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$round_up ? ceil($steps) : floor($steps)}]
  return [expr {$origin + int($steps) * $step}]
}

proc strip_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

# ------------------------------------------------------------------
# Placement table
# ------------------------------------------------------------------
# Every kit SRAM has its pins on the lower edge, so R0 faces them south
# and MX north, toward the logic that uses them.
set delay128 u_fft.u_delay128.u_macro
set delay64  u_fft.u_delay64.u_macro
set spectrum u_spectrum_reorder.u_spectrum_buffer.u_macro
set power    u_excision.u_power_buffer.u_macro
set time     u_time_reorder.u_time_buffer.u_macro
set code0    g_channel[0].u_channel.u_code_buffer.u_macro
set sample   u_capture.u_sample_buffer.u_macro
set code1    g_channel[1].u_channel.u_code_buffer.u_macro

set x_west  [$core xMin]
set x_east  [$core xMax]
set y_south [$core yMin]
set y_north [$core yMax]

# West arm. A corridor of 40 um along the west edge opens both ends of
# the stacked pairs' channels.
set x_stack [snap [expr {$x_west + round(40.0 * $dbu)}] $x_west $site_width 1]

lassign [strip_size $delay128] width height
set y128    [snap [expr {$y_north - $height}] $y_south $row_height 0]
set y64     [snap [expr {$y128 - $channel - [lindex [strip_size $delay64] 1]}] $y_south $row_height 0]

lassign [strip_size $spectrum] width height
set y_power [snap [expr {$west_arm_y + $height + $channel}] $y_south $row_height 1]

# north edge, east of the pin gap
set pin_gap   [expr {round(200.0 * $dbu)}]
set x_time    [snap [expr {$x_stack + [lindex [strip_size $delay128] 0] + $pin_gap}] $x_west $site_width 1]
lassign [strip_size $time] width height
set y_time    [snap [expr {$y_north - $height}] $y_south $row_height 0]

# east corners
lassign [strip_size $code0] width height
set x_code    [snap [expr {$x_east - $width}] $x_west $site_width 0]
set y_code0   [snap [expr {$y_north - $height}] $y_south $row_height 0]

set placements [list \
  $delay128 R0 $x_stack     $y128 \
  $delay64  R0 $x_stack     $y64 \
  $spectrum MX $x_stack     $west_arm_y \
  $power    MX $x_stack     $y_power \
  $time     R0 $x_time      $y_time \
  $code0    R0 $x_code      $y_code0 \
  $sample   MX $south_arm_x $y_south \
  $code1    MX $x_code      $y_south]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set placed {}
foreach {name orient x y} $placements {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Macros: $name is not in this netlist"
    continue
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macros: [$inst getName] has no place in the table"
  }
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] leaves the core"
  }
  if {[$box xMin] < $south_arm_x && [$box yMin] < $west_arm_y} {
    error "macros: [$inst getName] enters the notch"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] + $halo_x_dbu && [$next xMin] < [$box xMax] + $halo_x_dbu &&
        [$box yMin] < [$next yMax] + $halo_y_dbu && [$next yMin] < [$box yMax] + $halo_y_dbu} {
      error "macros: [$inst getName] and [$other getName] leave no halo between them"
    }
  }
  puts [format "Macros: %-48s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
