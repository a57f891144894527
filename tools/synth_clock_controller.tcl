# ------------------------------------------------------------------
# synth_clock_controller.tcl: clock controller alone, for its simulation
# ------------------------------------------------------------------
# Run from the repository root:
#   gatesyn tools/synth_clock_controller.tcl [OUTPUT_FOLDER]

set output [lindex [concat $argv build/checks/controller] 0]
set kit    $env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $output
set_thread_count 4

# ------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
read_rtl -top clock_controller \
    rtl/lib/synchronizer.sv rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv \
    rtl/clock_controller.sv

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------
create_clock -name functional_clock -period 8.138 [get_ports functional_clock]
create_clock -name shift_clock      -period 40.0  [get_ports shift_clock]
set_clock_groups -asynchronous -group functional_clock -group shift_clock

synthesize

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
write_netlist $output/clock_controller.v
report_cell_usage > $output/cells.rpt
