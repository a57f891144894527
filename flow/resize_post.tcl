# ------------------------------------------------------------------
# resize_post.tcl: setup repair ahead of legalization
# ------------------------------------------------------------------
# Placement leaves wires of several hundred um between some SRAM read
# registers and their logic, which only buffering and sizing mend before
# the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
