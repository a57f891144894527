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
# Stage inputs that the flow does not track
# ------------------------------------------------------------------
# The settings above act from placement on, so a change redoes the layout.
$(LAYOUT_STAGES)/2_1_floorplan.odb: $(FLOW_SCRIPTS)/agraffe_isu_2ch.mk
