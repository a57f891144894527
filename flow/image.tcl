# ------------------------------------------------------------------
# image.tcl: small layout picture from a DEF
# ------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).def

# About 800 pixels across, with the supply grid hidden so that the
# strips and the cells show.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]

save_image -resolution [expr {$width / 800.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
