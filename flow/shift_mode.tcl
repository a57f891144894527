# ------------------------------------------------------------------
# shift_mode.tcl: shift mode beside the functional one for repair
# ------------------------------------------------------------------
# The functional constraints cut hold from clk_adc to clk_dsp, but in
# shift both trees carry clk_shift and these paths are timed for hold
# between the two trees. Repair therefore times the shift mode's own
# constraints at both corners as well. The first named mode takes the
# place of the loaded one and starts empty, so the functional
# constraints are read again into it.
set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints]

read_sdc -mode func $::env(FLOW_SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]

# scenes first, so that the port budgets find the shift clock's sinks
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode shift $constraints/shift.sdc
set_propagated_clock [all_clocks]

set_mode func
puts "Shift mode: [join [lmap corner $::env(CORNERS) {format shift_%s $corner}] {, }] timed beside the functional scenes"
