# ------------------------------------------------------------------
# async_inputs.tcl: resets and trigger without a clock
# ------------------------------------------------------------------

# dsp_rst_n is asserted at any time and released through the synchronizers
# of the dsp domain, and in test modes of the adc domain too. The bound of
# one clk_dsp period keeps the first stages within one cycle of each other.
# Hold against an edge that the source does not know has no meaning and is
# not checked.
set_max_delay $::agraffe::clk_dsp_period -ignore_clock_latency -from [get_ports dsp_rst_n]
set_false_path -hold                      -from [get_ports dsp_rst_n]

# adc_rst_n comes from the front end without a relation to clk_adc and is
# released through the adc reset synchronizer, so it is bounded like
# dsp_rst_n and has no hold check.
set_max_delay $::agraffe::clk_dsp_period -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold                      -from [get_ports adc_rst_n]

# test_trigger comes from the tester without a relation to either functional
# clock and enters a synchronizer in each clock controller. It is bounded
# like the resets and has no hold check.
set_max_delay $::agraffe::clk_dsp_period -ignore_clock_latency -from [get_ports test_trigger]
set_false_path -hold                      -from [get_ports test_trigger]
