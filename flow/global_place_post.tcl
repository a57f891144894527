# ------------------------------------------------------------------
# global_place_post.tcl: clock root, scan chains and ties after placement
# ------------------------------------------------------------------
set flow_scripts [file dirname [file normalize [info script]]]

source $flow_scripts/clock_controller.tcl
source $flow_scripts/scan_stitch.tcl
source $flow_scripts/tie_share.tcl
