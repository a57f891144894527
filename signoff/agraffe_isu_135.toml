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

# ------------------------------------------------------------------
# Workload and power
# ------------------------------------------------------------------
# The workload runs clk_dsp at the grade's period, and clk_adc at twice it.
[power]
workload = "test=workload +period_ns=7.398"

# energy per sample not above release 1.4's 78.38 mW at 122.88 MHz
[[goal]]
figure = "power_mw"
max    = 86.2
