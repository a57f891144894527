# ------------------------------------------------------------------
# antenna.tcl: antenna diodes after global routing
# ------------------------------------------------------------------
# Diodes go in while the rows still have room, with a margin of 30% below
# the allowed ratios for the wires that detailed routing will add.
set diode_cell sg13g2_antennanp

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log
repair_antennas $diode_cell -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
