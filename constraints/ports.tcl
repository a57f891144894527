# ------------------------------------------------------------------
# ports.tcl: drivers and loads at the block boundary
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------
# Clocks come from the chip's clock buffers, so they get the strongest
# kit buffer that the limit of drive 8 allows. Every other input comes from
# a neighbour's output buffer or a repeater of the chip's top level, taken
# as a mid-size buffer.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp clk_adc clk_shift}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# ------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------
# Every output drives a wire of about 100 um into the input buffer of a
# neighbour or of a top-level repeater, taken as 20 fF.
set_load 0.020 [all_outputs]
