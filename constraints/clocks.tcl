# ------------------------------------------------------------------
# clocks.tcl: clocks, uncertainty and derates for every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------
# CLOCK_GRADE, a Tcl or environment variable, names the grade: 135 for
# clk_dsp at 135.168 MHz and clk_adc at 67.584 MHz, 1.1 times the base
# grade's 122.88 and 61.44 MHz, which hold when it is unset. Every bound of
# one clk_dsp period in the exceptions follows ::agraffe::clk_dsp_period.
namespace eval ::agraffe {}
if {[info exists ::CLOCK_GRADE]} {
    set ::agraffe::grade $::CLOCK_GRADE
} elseif {[info exists ::env(CLOCK_GRADE)]} {
    set ::agraffe::grade $::env(CLOCK_GRADE)
} else {
    set ::agraffe::grade base
}
switch -- $::agraffe::grade {
    base    { set ::agraffe::clk_dsp_period 8.138; set ::agraffe::clk_adc_period 16.276 }
    135     { set ::agraffe::clk_dsp_period 7.398; set ::agraffe::clk_adc_period 14.796 }
    default { error "clocks.tcl: CLOCK_GRADE is base or 135, not $::agraffe::grade" }
}

# ------------------------------------------------------------------
# Clocks at their ports
# ------------------------------------------------------------------
create_clock -name clk_dsp   -period $::agraffe::clk_dsp_period [get_ports clk_dsp]
create_clock -name clk_adc   -period $::agraffe::clk_adc_period [get_ports clk_adc]
create_clock -name clk_shift -period 40.000 [get_ports clk_shift]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.40 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.80 [get_clocks clk_shift]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_dsp clk_adc clk_shift}]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------
set_max_fanout 8 [current_design]
