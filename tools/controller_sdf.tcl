# ------------------------------------------------------------------
# controller_sdf.tcl: cell delays of the controller netlist as SDF
# ------------------------------------------------------------------
set netlist $env(NETLIST)
set corner  $env(CORNER)
set output  $env(SDF)
set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_verilog $netlist
link_design clock_controller

set_input_transition 0.1 [all_inputs]
set_load 0.02 [get_ports clock_out]

write_sdf -divider . $output
exit
