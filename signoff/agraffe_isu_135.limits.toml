# Agraffe-ISU, speed grade of 135.168 MHz: the specification's limits
# for the single-channel block closed at 1.1 times the clocks of the base
# grade, in the base grade's pins and outline. Budgets at the ports are
# absolute delays outside the block, so they stay as at the base grade.

kind = "block"
kit  = "ihp-sg13g2"

# planned size 33,000 cells; the size check allows 1.5 times this
# setting, so 44,000 puts the ceiling at 66,000, twice the plan
cells = 44000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
# the controllers' own registers run on clk_dsp and clk_adc in every mode

# 135.168 MHz, four times the complex sample rate of 33.792 MS/s
[[timing.clock]]
name           = "clk_dsp"
modes          = ["func", "shift", "capture"]
period_ns      = 7.398
uncertainty_ns = [0.05, 0.25]

# 67.584 MHz, forwarded with the front end's data
[[timing.clock]]
name           = "clk_adc"
modes          = ["func", "shift", "capture"]
period_ns      = 14.796
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk_shift"
modes          = ["func", "shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.8]

# Ports in functional and capture modes

# forwarded clock: the budget counts from clk_adc at the pin
[[timing.port]]
name     = "adc_*"
modes    = ["func", "capture"]
input_ns = [1.0, 6.5]
against  = "pin"

[[timing.port]]
name      = "cmd_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name      = "rsp_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = "out_*"
modes     = ["func", "capture"]
output_ns = [0.0, 3.7]

# Test ports

[[timing.port]]
name     = "test_*"
modes    = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every other port while shifting
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Throughput and latency, from the testbench

[[goal]]
figure = "bench_samples_per_kcycle"
min    = 250

[[goal]]
figure = "bench_max_latency_cycles"
max    = 3000

[[goal]]
figure = "bench_max_latency_spread_cycles"
max    = 0

# Frozen outline: bounding box of the L, 2560 x 1580 um at 52% utilization

[[goal]]
figure = "die_area_um2"
max    = 4044800
