# ------------------------------------------------------------------
# unit_spread_timing.tcl: worst setup slack between FFT stages
# ------------------------------------------------------------------
set timing $::env(TIMING_DIR)
set out    $::env(OUT_DIR)

source [file join [file dirname [file normalize [info script]]] signoff_session.tcl]
load_signoff_session $timing unit_spread_timing

# groups
# Only registers and macros keep hierarchical names, so the groups are
# sets of timing start and end points. The order is the data flow.
set groups {
  window           {^u_window\.}
  fft_select       {^u_fft\.(select_|position_break)}
  fft_input        {^u_fft\.input_}
  stage1           {^u_fft\.u_stage1\.}
  line1            {^u_fft\.u_line1\.}
  delay128         {^u_fft\.u_delay128\.}
  stage2           {^u_fft\.u_stage2\.}
  line2            {^u_fft\.u_line2\.}
  delay64          {^u_fft\.u_delay64\.}
  rotator1         {^u_fft\.u_rotator1\.}
  stage3           {^u_fft\.u_stage3\.}
  line3            {^u_fft\.u_line3\.}
  stage4           {^u_fft\.u_stage4\.}
  line4            {^u_fft\.u_line4\.}
  rotator2         {^u_fft\.u_rotator2\.}
  stage5           {^u_fft\.u_stage5\.}
  line5            {^u_fft\.u_line5\.}
  stage6           {^u_fft\.u_stage6\.}
  line6            {^u_fft\.u_line6\.}
  rotator3         {^u_fft\.u_rotator3\.}
  stage7           {^u_fft\.u_stage7\.}
  line7            {^u_fft\.u_line7\.}
  stage8           {^u_fft\.u_stage8\.}
  line8            {^u_fft\.u_line8\.}
  fft_output       {^u_fft\.output_}
  excision         {^u_excision\.}
  spectrum_reorder {^u_spectrum_reorder\.}
  time_reorder     {^u_time_reorder\.}
}

proc group_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  foreach {group pattern} $::groups {
    if {[regexp $pattern $name]} { return $group }
  }
  return other
}

set everything [get_cells *]
proc members {pattern} {
  set found {}
  foreach cell $::everything {
    if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

# worst path per pair
foreach {group pattern} $groups {
  if {$group in {window excision time_reorder}} continue
  set cells [members $pattern]
  if {![llength $cells]} continue
  foreach path [find_timing_paths -path_delay max -from $cells -group_path_count 100000 -endpoint_path_count 1] {
    # Scan shift is timed in this mode as well. Those ends are left out.
    if {[regexp {/(SCD|SCE)$} [get_full_name [get_property $path endpoint]]]} continue
    set to [group_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key $group,$to
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
      set worst($key) [list $slack [get_property $path startpoint] [get_property $path endpoint]]
    }
    incr count($key)
  }
}

# pair table and full paths
set table [open $out/timing_pairs.tsv w]
puts $table [join {from to endpoints slack_ns start end} \t]
set paths $out/timing_paths.rpt
close [open $paths w]
foreach key [lsort [array names worst]] {
  lassign [split $key ,] from to
  lassign $worst($key) slack start end
  puts $table [join [list $from $to $count($key) [format %.4f $slack] [get_full_name $start] [get_full_name $end]] \t]
  set marker [open $paths a]
  puts $marker "==== pair $from $to"
  close $marker
  report_checks -path_delay max -from [$start instance] -to $end -format full_clock_expanded -fields {input_pins} -digits 4 >> $paths
}
close $table
puts "unit_spread_timing: [array size worst] pairs"
