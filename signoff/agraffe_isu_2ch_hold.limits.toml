# Agraffe-ISU, two-channel derivative, change of release 1.3.1: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# estimate at two channels: the released one-channel netlist (53,247
# cells) plus a second canceller channel of about 12,200 cells and its
# share of the command and output logic, about 66,000 in all; the size
# check allows 1.5 times this setting, so 88,000 puts the ceiling at
# 132,000, twice the estimate
cells = 88000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
# the controllers' own registers run on clk_dsp and clk_adc in every mode

[[timing.clock]]
name           = "clk_dsp"
modes          = ["func", "shift", "capture"]
period_ns      = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_adc"
modes          = ["func", "shift", "capture"]
period_ns      = 16.276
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

# Frozen outline: bounding box of the L, 2730 x 1700 um at 52% utilization

[[goal]]
figure = "die_area_um2"
max    = 4641000
