# ------------------------------------------------------------------
# agraffe_isu.toml: sign-off configuration of the block
# ------------------------------------------------------------------
# The base grade: clk_dsp at 122.88 MHz and clk_adc at 61.44 MHz. Its
# layout is the one closed at the speed grade (agraffe_isu_135.toml).
include = ["signoff/agraffe_isu.limits.toml", "signoff/agraffe_isu.power.toml", "signoff/agraffe_isu.common.toml"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "base" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLOCK_GRADE = "base" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CLOCK_GRADE = "base" }

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# not above release 1.3's workload power on the layout of the speed grade
[[goal]]
figure = "power_mw"
max    = 81.34
