# ------------------------------------------------------------------
# route.tcl: constraints again before global routing
# ------------------------------------------------------------------
# The stage's SDC holds the reference pins that the port budgets took
# before the repair after the tree, and holds only the functional mode,
# so the constraints of both modes are read again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] shift_mode.tcl]
