# ------------------------------------------------------------------
# write_def.tcl: DEF copy of one stage's database
# ------------------------------------------------------------------
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).def
