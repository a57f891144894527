# ------------------------------------------------------------------
# agraffe_isu_2ch.mk: layout settings of the two-channel derivative
# ------------------------------------------------------------------
# Included by config.mk after the settings of both top levels.

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# The eight chains of the released pin list stay. Seven chains share the
# clk_dsp flops, about 1,370 each, so the limit rises with them.
export SCAN_CHAIN_LIMIT = 1400

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# Port buffers stand next to their pins, so the chip sees sharp edges.
export PORT_BUFFERS_AT_PINS = 1

# Where test_mode or scan_en meets functional logic, the held pin gets a
# buffer of its own, so that the timing views and sign-off read one slew.
export HELD_PIN_BUFFERS = 1

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
# Sign-off read hold into the SRAM inputs up to 45 ps worse than the
# flow's final report at the fast corner (spectrum buffer write data,
# -0.002 ns against +0.043 ns), so the derivative keeps more in hand.
export HOLD_SLACK_MARGIN = 0.15

# ------------------------------------------------------------------
# Stage inputs that the flow does not track
# ------------------------------------------------------------------
# The settings above act from placement on, so a change redoes the layout.
$(LAYOUT_STAGES)/2_1_floorplan.odb: $(FLOW_SCRIPTS)/agraffe_isu_2ch.mk
$(LAYOUT_STAGES)/3_4_place_resized.odb: $(FLOW_SCRIPTS)/held_pin_buffers.tcl
