# ------------------------------------------------------------------
# fill_timing.tcl: slack with and without the metal fill
# ------------------------------------------------------------------
set repository [file dirname [file dirname [file normalize [info script]]]]
set stage      $::env(LAYOUT_STAGE)
set folder     $::env(FILL_TIMING_DIR)
set rules      $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------
# The fill is added as the shapes of a ground net of its own, so that the
# extractor sees it. Grounded fill couples more than floating fill does,
# so the change it gives is an upper bound.
if {$::env(FILL_STEP) eq "extract"} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  if {$::env(FILL_CASE) eq "filled"} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set net   [odb::dbNet_create $block fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set wire  [odb::dbSWire_create $net ROUTED]
    set boxes [open $::env(FILL_BOXES)]
    set count 0
    while {[gets $boxes line] >= 0} {
      lassign $line name x1 y1 x2 y2
      odb::dbSBox_create $wire [$tech findLayer $name] $x1 $y1 $x2 $y2 FILLWIRE
      incr count
    }
    close $boxes
    puts "fill_timing: $count fill boxes on net fill_ground"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $folder/$::env(FILL_CASE).spef
  exit
}

# ------------------------------------------------------------------
# Slack of one mode at one corner
# ------------------------------------------------------------------
set mode   $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $repository/constraints/$mode.sdc

set rows [open $folder/$mode.$corner.rows w]
foreach case {plain filled} {
  read_spef $folder/$case.spef
  puts $rows [format "%-7s %-6s %-7s %10.4f %10.4f %10.4f %10.4f" $mode $corner $case \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  flush $rows
}
close $rows
