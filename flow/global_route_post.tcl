# ------------------------------------------------------------------
# global_route_post.tcl: branches matched on global routes, antennas
# ------------------------------------------------------------------
# Placement estimates make the tree about 15% slower than extraction
# does, while the branches are mostly cell delay, so the branches are
# matched again on the global routes.
set flow_scripts [file dirname [info script]]
source $flow_scripts/clock_branches.tcl

global_route -start_incremental
clock_balance_branches $::env(REPORTS_DIR)/5_clock_branches.rpt
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_branches.rpt
estimate_parasitics -global_routing

source $flow_scripts/antenna.tcl
