# ------------------------------------------------------------------
# handoff_timing.tcl: Liberty timing view of the block at one corner
# ------------------------------------------------------------------
set corner $::env(HANDOFF_CORNER)

# Only this corner's libraries are read, because with several corners
# loaded the fast view can take the slow clock-to-output and hide hold
# misses at the top.
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

set design [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_DIR)/$design.spef
read_sdc $::env(HANDOFF_SDC)

write_timing_model -corner $corner -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib
