# ------------------------------------------------------------------
# critical_shapes.tcl: routed shapes of clock and near-critical nets
# ------------------------------------------------------------------
# Every net of the clock network, and every net whose driver has a setup
# slack within KEEP_OUT_MARGIN of the worst, in one mode at the slow
# corner of the routed extraction. Their metal shapes are written one a
# line (layer and box in database units of 1 nm), so that the fill keeps
# away from them, and the nets themselves beside them.
set repository [file dirname [file dirname [file normalize [info script]]]]
set mode   $::env(KEEP_OUT_MODE)
set margin $::env(KEEP_OUT_MARGIN)
set out    $::env(KEEP_OUT_DIR)/$mode.shapes

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
set ::clock_tree_built 1
read_sdc $repository/constraints/$mode.sdc
read_spef $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).spef

set worst [worst_slack -max]
set bound [expr {$worst + $margin}]

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------
set block [ord::get_db_block]
set nets [dict create]
set clock_count 0
set data_count 0
# A port is tested for the clock network at the first pin that it drives.
proc clock_driver {driver} {
  if {[llength [get_ports -quiet [get_full_name $driver]]] && [get_property $driver direction] eq "input"} {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $driver]] 0]
    return [expr {$pin ne "" && [sta::is_clock $pin]}]
  }
  sta::is_clock $driver
}
foreach driver [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]] {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set name [get_full_name $net]
  if {[dict exists $nets $name]} {
    continue
  }
  if {[clock_driver $driver]} {
    dict set nets $name clock
    incr clock_count
  } elseif {[get_property $driver slack_max] <= $bound} {
    dict set nets $name data
    incr data_count
  }
}

# ------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------
# A via's boxes are relative to its origin, which is found from its
# placed bounding box.
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set frame [$via getBBox]
  set dx [expr {[$shape xMin] - [$frame xMin]}]
  set dy [expr {[$shape yMin] - [$frame yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  return $boxes
}

set names [open $::env(KEEP_OUT_DIR)/$mode.nets w]
dict for {name kind} $nets {
  puts $names "$kind $name"
}
close $names

set scale [expr {1000.0 / [$block getDefUnits]}]
set file [open $out.part w]
set shape_count 0
set routed 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
dict for {name kind} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "critical_shapes: net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set boxes [via_boxes $shape]
    } else {
      set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      puts $file [format "%s %d %d %d %d" $layer [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
        [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]]
      incr shape_count
    }
  }
}
close $file
if {$shape_count == 0} {
  error "critical_shapes: no routed shapes in mode $mode"
}
file rename -force $out.part $out
puts [format "critical_shapes: %s worst setup slack %.4f, bound %.4f, %d clock nets, %d data nets, %d routed, %d shapes" \
  $mode $worst $bound $clock_count $data_count $routed $shape_count]
