# ------------------------------------------------------------------
# shift.sdc: constraints of the scan shift mode
# ------------------------------------------------------------------
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# test_mode and scan_en high, so both trees carry clk_shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set mux_selects [get_pins {u_dsp_clock_controller.u_clock_mux.u_cell/S
                           u_adc_clock_controller.u_clock_mux.u_cell/S}]

# Each controller takes its mux select from a register that holds the
# retimed test_mode, which case analysis at the port cannot reach. The select
# is held at the mux itself, so that clk_shift alone reaches both trees.
set_case_analysis 1 $mux_selects

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
source $constraints/ports.tcl
source /opt/signoff/sdc.tcl

# While shifting, every data port is timed against the tester's clk_shift.
# The resets and test_trigger are bounded with the asynchronous inputs.
set shift_outside [at_mean_arrival clk_shift]
set shift_inputs  [get_ports {adc_data[*] adc_q cmd_data[*] cmd_last cmd_valid rsp_ready
                              test_mode scan_en scan_in[*]}]

set_input_delay  {*}$shift_outside -max 16.0 $shift_inputs
set_input_delay  {*}$shift_outside -min  0.0 $shift_inputs
set_output_delay {*}$shift_outside -max 16.0 [all_outputs]
set_output_delay {*}$shift_outside -min  0.0 [all_outputs]

# ------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------
source $constraints/async_inputs.tcl
