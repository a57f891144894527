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
