# ------------------------------------------------------------------
# read_registers.tcl: SRAM read registers beside their SRAMs
# ------------------------------------------------------------------
# A 512-word SRAM's read data reach its capture registers with no logic
# between, and at the speed grade they leave almost no time for wire. In
# release 1.4 one such register stood 380 um from its SRAM and took a
# 0.39 ns buffer. Before legalization each register that a read data pin
# drives directly goes just outside the SRAM's halo, across from the pin.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# 1 um beyond the floorplan's 20 um macro halo
set halo   [expr {round(21.0 * $micron)}]
set read_buses {
  RM_IHPSG13_2P_512x32_c2_bm_bist B_DOUT
  RM_IHPSG13_1P_512x32_c2_bm_bist A_DOUT
}
set moved 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $read_buses $master]} continue
  set bus [dict get $read_buses $master]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match "$bus*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]

    # the side of the SRAM that the pin lies on
    set gaps [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                   [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
    set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    switch $side {
      bottom { set y [expr {[$box yMin] - $halo}] }
      top    { set y [expr {[$box yMax] + $halo}] }
      left   { set x [expr {[$box xMin] - $halo}] }
      right  { set x [expr {[$box xMax] + $halo}] }
    }

    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $inst || [$load getIoType] ne "INPUT" || [[$load getMTerm] getName] ne "D"} continue
      if {![string match sg13g2_sdfrbpq_* [[$register getMaster] getName]] &&
          ![string match sg13g2_dfrbpq_* [[$register getMaster] getName]]} continue
      set width [[$register getMaster] getWidth]
      $register setLocation [expr {$x - $width / 2}] [expr {$side eq "top" ? $y : $y - [[$register getMaster] getHeight]}]
      incr moved
    }
  }
}

if {$moved == 0} {
  error "read_registers: no register is driven directly by a 512-word SRAM's read data"
}
puts "Read registers: $moved moved beside their SRAMs"
