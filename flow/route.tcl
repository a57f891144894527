# ------------------------------------------------------------------
# route.tcl: constraints again before global routing
# ------------------------------------------------------------------
# The stage's SDC holds the reference pins that the port budgets took
# before the repair after the tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
