# ------------------------------------------------------------------
# pdn.tcl: Metal1 rails, SRAM straps and TopMetal1 supply pins
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins, where the chip's
# TopMetal2 straps land. Nothing of the block lies above them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 3.00 -pitch 60.0 -offset 15.0 -spacing 27.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 over each whole strip,
# VDD! only across the periphery band and VDDARRAY! only across the
# array. A Metal5 pitch of 12 um lays straps of both nets across the
# narrowest band (18.9 um on the 64x64 strips) in either orientation.
set strips {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend strips [[$inst getMaster] getName]
  }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $strips] -voltage_domains CORE

add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
