# ------------------------------------------------------------------
# global_place_post.tcl: clock gates, clock root, scan chains and ties
# ------------------------------------------------------------------
set flow_scripts [file dirname [file normalize [info script]]]

# Interface fences off, their cells stay where global placement put them
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[string match *_boundary [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

if {[info exists ::env(LOCK_SAMPLERS_AT_SOURCES)] && $::env(LOCK_SAMPLERS_AT_SOURCES)} {
  source $flow_scripts/lock_samplers.tcl
}

if {[info exists ::env(READ_REGISTERS_AT_SRAMS)] && $::env(READ_REGISTERS_AT_SRAMS)} {
  source $flow_scripts/read_registers.tcl
}

source $flow_scripts/clock_gates.tcl
source $flow_scripts/clock_controller.tcl
source $flow_scripts/spare_cells.tcl
source $flow_scripts/scan_stitch.tcl
source $flow_scripts/tie_share.tcl
