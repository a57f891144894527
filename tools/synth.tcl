# ------------------------------------------------------------------
# synth.tcl: gate-level synthesis of either top level
# ------------------------------------------------------------------
# Run from the repository root:
#   gatesyn tools/synth.tcl [OUTPUT_FOLDER [TOP [DEFINE ...]]]
# AGRAFFE_ISU_2CH with the top agraffe_isu_2ch gives the two-channel derivative.

set output [lindex [concat $argv build/syn] 0]
set top    [lindex [concat [lrange $argv 1 1] agraffe_isu] 0]
set kit    $env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $output
set_thread_count 4

# ------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------
# The standard cells come first because they set the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_lef     $kit/sg13g2_sram/lef/$macro.lef
}

# Wires are estimated from the technology instead of the wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
set sources [concat rtl/agraffe_pkg.sv \
    [lsort [glob rtl/lib/*.sv]] \
    [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/agraffe_pkg.sv]]]

set defines {}
foreach define [lrange $argv 2 end] {
    lappend defines -define $define
}

read_rtl -top $top {*}$defines $sources

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------
# Every register of the source stays, under its name and polarity, so that
# the netlist can be compared with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $output/stages

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
write_netlist $output/synth.v

report_results                > $output/results.rpt
report_cell_usage             > $output/cells.rpt
report_estimate               > $output/estimate.rpt
report_checks -path_count 20  > $output/paths.rpt
report_self_check             > $output/self_check.rpt
