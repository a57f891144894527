# ------------------------------------------------------------------
# agraffe_isu_135.toml: sign-off configuration of the speed grade
# ------------------------------------------------------------------
# The speed grade: clk_dsp at 135.168 MHz and clk_adc at 67.584 MHz, on
# the same layout as agraffe_isu. The constraints take the grade's periods
# from CLOCK_GRADE; everything else is shared.
include = ["signoff/agraffe_isu_135.limits.toml", "signoff/agraffe_isu.power.toml", "signoff/agraffe_isu.common.toml"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "135" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLOCK_GRADE = "135" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CLOCK_GRADE = "135" }
