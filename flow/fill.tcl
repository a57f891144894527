# ------------------------------------------------------------------
# fill.tcl: filler cells ahead of detailed routing
# ------------------------------------------------------------------
# Filler cells alone, because the kit's decap cells break rule M1.b. The
# router then sees the rows as they will be made.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
