# ------------------------------------------------------------------
# resize_post.tcl: setup repair ahead of legalization
# ------------------------------------------------------------------
# Placement leaves wires of several hundred um between some SRAM read
# registers and their logic, which only buffering and sizing mend before
# the clock tree.
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  source [file dirname [file normalize [info script]]]/port_buffers.tcl
  estimate_parasitics -placement
  repair_design_helper
}
if {[info exists ::env(HELD_PIN_BUFFERS)] && $::env(HELD_PIN_BUFFERS)} {
  source [file dirname [file normalize [info script]]]/held_pin_buffers.tcl
}
estimate_parasitics -placement
repair_timing_helper -setup
