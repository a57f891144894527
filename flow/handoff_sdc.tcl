# ------------------------------------------------------------------
# handoff_sdc.tcl: constraints of one mode as written for the block
# ------------------------------------------------------------------
set repository [file dirname [file dirname [file normalize [info script]]]]
set mode       $::env(HANDOFF_MODE)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
read_spef $::env(HANDOFF_DIR)/[[ord::get_db_block] getName].spef

# Port budgets count from the built tree's mean arrival, so the written
# file names the reference register that was chosen at both corners.
set ::clock_tree_built 1
read_sdc $repository/constraints/$mode.sdc

set sdc $::env(HANDOFF_DIR)/[[ord::get_db_block] getName]_$mode.sdc
write_sdc -digits 4 $sdc

# The writer names the first corner's library in every set_driving_cell,
# which a session at another corner does not hold. The library is left
# out, so that the cell is found by name at any corner.
set file [open $sdc]
set text [read $file]
close $file
set file [open $sdc w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $file
