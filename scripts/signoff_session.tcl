# ------------------------------------------------------------------
# signoff_session.tcl: load one sign-off timing session
# ------------------------------------------------------------------
# The libraries, layout and parasitics are those that a mode and corner
# folder of a sign-off run names in its sta.tcl, and the constraints are
# those that the session wrote back (in fF and kohm), so that paths are
# timed exactly as signed off.
proc load_signoff_session {timing caller} {
  set session [open $timing/sta.tcl]
  foreach line [split [read $session] \n] {
    if {[regexp {^set ::so::(libs|spef|odb) (.*)$} $line -> key value]} {
      eval set inputs($key) $value
    }
  }
  close $session
  foreach key {libs spef odb} {
    if {![info exists inputs($key)]} { error "$caller: $timing/sta.tcl names no $key" }
  }

  suppress_message STA 1212
  foreach library $inputs(libs) { read_liberty $library }
  read_db $inputs(odb)
  read_spef $inputs(spef)
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $timing/effective.sdc
}
