# ------------------------------------------------------------------
# func.sdc: constraints of the functional mode
# ------------------------------------------------------------------
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# test_mode and scan_en low, so both controllers pass their functional clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
source $constraints/ports.tcl
source /opt/signoff/sdc.tcl
source $constraints/interfaces.tcl
source $constraints/scan_ports.tcl

# ------------------------------------------------------------------
# Exceptions
# ------------------------------------------------------------------
source $constraints/crossings.tcl
source $constraints/async_inputs.tcl
