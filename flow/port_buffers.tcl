# ------------------------------------------------------------------
# port_buffers.tcl: port buffers moved next to their pins
# ------------------------------------------------------------------
# The placer pulls each port buffer toward the logic on its far side, up
# to a millimetre from the pin, so the pin sees the whole wire, with slews
# up to 1 ns at the outputs. Each buffer goes to the core edge next to its
# pin, and the wire to the logic is driven from there. Clock ports keep
# their repeaters.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return [expr {[llength $buffers] == 1 ? [lindex $buffers 0] : "NULL"}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set inst [port_buffer $bterm]
  if {$inst eq "NULL" || [$inst isFixed]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
  $inst setLocation $x $y
  incr moved
}
puts "Port buffers: $moved moved next to their pins"
