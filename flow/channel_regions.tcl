# ------------------------------------------------------------------
# channel_regions.tcl: each channel toward its own code memory
# ------------------------------------------------------------------
# Global placement alone splits channel 0 between its code memory and
# channel 1's. Each channel's named cells get an inclusive region in the
# east body, from its code memory's edge to the middle between the two
# memories, for global placement only (global_place_post.tcl takes it off).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set region_west [expr {round(1800.0 * $dbu)}]
set gap         [expr {round(10.0 * $dbu)}]

set memories {}
foreach channel {0 1} {
  set macro [$block findInst "g_channel\[$channel\].u_channel.u_code_buffer.u_macro"]
  if {$macro eq "NULL"} {
    error "channel_regions: channel $channel has no code memory"
  }
  lappend memories [$macro getBBox]
}
lassign $memories north south
if {[$north yMin] < [$south yMin]} {
  error "channel_regions: channel 0's code memory is not the northern one"
}
set middle [expr {([$north yMin] + [$south yMax]) / 2}]

set boxes [list \
  0 [list $region_west $middle [$core xMax] [expr {[$north yMin] - $gap}]] \
  1 [list $region_west [expr {[$south yMax] + $gap}] [$core xMax] $middle]]

foreach {channel box} $boxes {
  set region [odb::dbRegion_create $block channel_${channel}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region channel_${channel}_region]
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "g_channel\[$channel\]." $name] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Channel regions: channel %d, %d cells in %.0f x %.0f um" $channel $count \
    [expr {double([lindex $box 2] - [lindex $box 0]) / $dbu}] [expr {double([lindex $box 3] - [lindex $box 1]) / $dbu}]]
}
