# ------------------------------------------------------------------
# clocks.tcl: clocks, uncertainty and derates for every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks at their ports
# ------------------------------------------------------------------
create_clock -name clk_dsp   -period  8.138 [get_ports clk_dsp]
create_clock -name clk_adc   -period 16.276 [get_ports clk_adc]
create_clock -name clk_shift -period 40.000 [get_ports clk_shift]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.40 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.80 [get_clocks clk_shift]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_dsp clk_adc clk_shift}]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------
set_max_fanout 8 [current_design]
