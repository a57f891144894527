# ------------------------------------------------------------------
# interfaces.tcl: functional port budgets, func and capture modes
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# ADC bus on clk_adc
# ------------------------------------------------------------------
# The front end forwards clk_adc with its data, so the budget counts from
# the clock at the pin and the adc tree's insertion delay comes out of it.
# The 1.0 ns minimum is shorter than that insertion, so hold at these
# inputs is met with delay cells.
set adc_inputs [get_ports {adc_data[*] adc_q}]

set_input_delay -clock clk_adc -max 6.5 $adc_inputs
set_input_delay -clock clk_adc -min 1.0 $adc_inputs

# ------------------------------------------------------------------
# Command, response and output on clk_dsp
# ------------------------------------------------------------------
set dsp_outside [at_mean_arrival clk_dsp]

set command_inputs   [get_ports {cmd_data[*] cmd_last cmd_valid}]
set command_outputs  [get_ports cmd_ready]
set response_inputs  [get_ports rsp_ready]
set response_outputs [get_ports {rsp_data[*] rsp_last rsp_valid}]
set sample_outputs   [get_ports {out_i[*] out_q[*] out_valid}]

set_input_delay  {*}$dsp_outside -max 4.1 $command_inputs
set_input_delay  {*}$dsp_outside -min 0.0 $command_inputs
set_output_delay {*}$dsp_outside -max 4.1 $command_outputs
set_output_delay {*}$dsp_outside -min 0.0 $command_outputs

set_input_delay  {*}$dsp_outside -max 4.1 $response_inputs
set_input_delay  {*}$dsp_outside -min 0.0 $response_inputs
set_output_delay {*}$dsp_outside -max 3.7 $response_outputs
set_output_delay {*}$dsp_outside -min 0.0 $response_outputs

set_output_delay {*}$dsp_outside -max 3.7 $sample_outputs
set_output_delay {*}$dsp_outside -min 0.0 $sample_outputs
