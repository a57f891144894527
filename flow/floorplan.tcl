# ------------------------------------------------------------------
# floorplan.tcl: L-shaped outline, rows and notch keep-outs
# ------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------
# The one vertex inside the bounding box is the notch's inner corner.
set points [[$block getDieAreaPolygon] getPoints]
set inner {}
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend inner $x $y
  }
}
if {[llength $points] != 6 || [llength $inner] != 2} {
  error "floorplan: the die is not an L with one notch ($points)"
}
lassign $inner notch_x notch_y
if {[lsearch -exact $points [list [$die xMin] [$die yMin]]] >= 0} {
  error "floorplan: the notch is not at the south-west corner"
}

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------
# The rows follow the core polygon, so none may reach into the notch.
set row_area 0.0
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $notch_x && [$box yMin] < $notch_y} {
    incr intruders
  }
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {$intruders > 0 || $row_area == 0.0} {
  error "floorplan: $intruders rows enter the notch, row area $row_area"
}

set dbu [$block getDbUnitsPerMicron]
puts [format "Floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double($notch_x - [$die xMin]) / $dbu}] [expr {double($notch_y - [$die yMin]) / $dbu}] \
  [expr {$row_area / $dbu / $dbu}]]

# ------------------------------------------------------------------
# Notch keep-outs
# ------------------------------------------------------------------
# The front end's macro sits in the notch, so no cell, wire or strap of
# the block may enter it. The obstructions stop 1 um short of the notch
# edges, so that the ADC pins on the east-facing edge keep their spacing.
odb::dbBlockage_create $block [$die xMin] [$die yMin] $notch_x $notch_y

set clearance [$block micronsToDbu 1.0]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] \
      [expr {$notch_x - $clearance}] [expr {$notch_y - $clearance}]
  }
}
