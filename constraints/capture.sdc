# ------------------------------------------------------------------
# capture.sdc: constraints of the at-speed capture mode
# ------------------------------------------------------------------
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# test_mode high and scan_en low, so both controllers pass functional pulses
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
source $constraints/ports.tcl
source /opt/signoff/sdc.tcl
source $constraints/interfaces.tcl

# The tester drives its static pins from clk_shift, which clocks no register
# in this mode. test_trigger is bounded with the asynchronous inputs.
set test_outside [at_mean_arrival clk_shift]
set test_inputs  [get_ports {test_mode scan_en}]

set_input_delay {*}$test_outside -max 16.0 $test_inputs
set_input_delay {*}$test_outside -min  0.0 $test_inputs

source $constraints/scan_ports.tcl

# ------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------
source $constraints/crossings.tcl
source $constraints/async_inputs.tcl
