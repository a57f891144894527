# ------------------------------------------------------------------
# scan_ports.tcl: scan data pins outside the shift mode
# ------------------------------------------------------------------

# The tester drives scan_in from clk_shift in every mode, and scan_out
# shows the last register of its chain.
set scan_outside [at_mean_arrival clk_shift]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$scan_outside -max 16.0 $scan_inputs
set_input_delay  {*}$scan_outside -min  0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 16.0 $scan_outputs
set_output_delay {*}$scan_outside -min  0.0 $scan_outputs

# Outside shift the chains' last registers run on the functional clocks,
# and the tester does not sample scan_out, so these paths are not timed.
set_false_path -from [get_clocks {clk_dsp clk_adc}] -to $scan_outputs

# Outside shift scan_en holds every scan flop on its functional input, so
# scan_in reaches only scan data pins that nothing samples. The tester's
# clk_shift has no common period with the functional clocks, so the wire
# to the first cell of each chain is bounded as a crossing: the tester's
# 16 ns and 4 ns of wire, with no hold check.
set_max_delay 20.0 -ignore_clock_latency -from $scan_inputs -to [get_clocks {clk_dsp clk_adc}]
set_false_path -hold -from $scan_inputs -to [get_clocks {clk_dsp clk_adc}]
