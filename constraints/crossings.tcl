# ------------------------------------------------------------------
# crossings.tcl: bounds on paths from clk_adc into clk_dsp
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Every crossing
# ------------------------------------------------------------------
# clk_adc and clk_dsp share a reference but have no known phase, so every
# path from the adc side ends in a synchronizer or a lock sampler on clk_dsp.
# The bound of one clk_dsp period keeps the bits of the Gray write pointer
# within one receiving cycle of each other. Hold against an unrelated edge
# has no meaning and is not checked.
set_max_delay $::agraffe::clk_dsp_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_dsp]
set_false_path -hold                      -from [get_clocks clk_adc] -to [get_clocks clk_dsp]

# ------------------------------------------------------------------
# Frame lock samplers
# ------------------------------------------------------------------
set lock_sources  [get_cells {u_capture.u_write.gray_pointer[*]* u_capture.u_write.pointer_parity*}]
set lock_samplers [get_cells {u_capture.u_lock.u_pointer_sync.first_stage[*]* u_capture.u_lock.parity_falling*}]

# The lock takes the pointer either at a rising edge or, through its parity,
# at the falling edge half a period away, and one of the two lies at least a
# quarter period from the change. These ten paths are held within 1.0 ns of
# each other, so that the selected edge stays clear of the change whichever
# bit of the pointer moves.
set_max_delay 1.0 -ignore_clock_latency -from $lock_sources -to $lock_samplers
