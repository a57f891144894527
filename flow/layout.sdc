# ------------------------------------------------------------------
# layout.sdc: functional constraints of the layout stages
# ------------------------------------------------------------------
source [file join [file dirname [file dirname [file normalize [info script]]]] constraints func.sdc]

# The router's timer checks the scan data pins although scan_en holds
# every scan flop on its functional input, and it pairs clk_shift with
# the functional clocks at edges 0.02 ns apart. Paths from scan_in end
# nowhere in this mode, so the layout stages leave them out. Sign-off
# times the committed constraints of each mode, which keep them.
set_false_path -from [get_ports {scan_in[*]}]
