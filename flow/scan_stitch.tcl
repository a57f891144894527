# ------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ------------------------------------------------------------------
set block       [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set roots {
  u_adc_clock_controller.u_clock_mux.u_cell adc
  u_dsp_clock_controller.u_clock_mux.u_cell dsp
}

# ------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# the cell behind buffers, inverters and register clock gates, with the
# number of inversions; a gate is followed through its clock input
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set output [driver $net]
    if {$output eq ""} {
      return [list "" $inversions]
    }
    set inst  [$output getInst]
    set input [single_input $inst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq ""} {
      return [list [$inst getName] $inversions]
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list "" $inversions]
}

proc clock_domain {inst roots} {
  set clock [[$inst findITerm CLK] getNet]
  lassign [source_of $clock] root inversions
  if {![dict exists $roots $root]} {
    return [list "" 0]
  }
  return [list [dict get $roots $root] [expr {$inversions % 2}]]
}

# ------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------
# A flop whose data comes straight from a flop of the other domain is a
# synchronizer's first stage, and that flop the crossing's source. No
# chain may end on either, since scan_out would then read the crossing.
set flops(adc) {}
set flops(dsp) {}
set domain_of [dict create]
set crossing_sources [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set domain_of [$inst getName] [lindex [clock_domain $inst $roots] 0]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [clock_domain $inst $roots] domain falling
  if {$domain eq ""} {
    error "scan_stitch: the clock of [$inst getName] comes from no clock controller"
  }
  lassign [source_of [[$inst findITerm D] getNet]] data_source
  set source_domain [expr {[dict exists $domain_of $data_source] ? [dict get $domain_of $data_source] : ""}]
  set first_stage   [expr {$source_domain ni [list "" $domain]}]
  if {$first_stage} {
    dict set crossing_sources $data_source 1
  }
  set box [$inst getBBox]
  lappend flops($domain) [list $inst [$box xCenter] [$box yCenter] $falling $first_stage]
}

foreach domain {adc dsp} {
  set flops($domain) [lmap cell $flops($domain) {
    lassign $cell inst x y falling first_stage
    list $inst $x $y $falling [expr {$first_stage || [dict exists $crossing_sources [$inst getName]]}]
  }]
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
# Chain 0 holds the clk_adc flops. The clk_dsp flops are cut into strips
# of equal count from west to east, one strip a chain.
set dsp_chains [expr {$chain_count - 1}]
set strips [lsort -real -index 1 $flops(dsp)]
set size   [expr {int(ceil(double([llength $strips]) / $dsp_chains))}]
set chains [list $flops(adc)]
for {set chain 0} {$chain < $dsp_chains} {incr chain} {
  lappend chains [lrange $strips [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}

# Within a chain the flops run up and down columns whose width keeps the
# links about as long as the spacing of the flops. Falling-edge flops
# lead, so that every flop holds its own bit while shifting.
proc serpentine {cells} {
  set x_values [lmap cell $cells {lindex $cell 1}]
  set y_values [lmap cell $cells {lindex $cell 2}]
  set x_min [tcl::mathfunc::min {*}$x_values]
  set area  [expr {double([tcl::mathfunc::max {*}$x_values] - $x_min + 1) *
                   ([tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] + 1)}]
  set width [expr {max(1.0, 1.4 * sqrt($area / [llength $cells]))}]
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y falling
    set column [expr {int(($x - $x_min) / $width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {1 - $falling}] $column $height $cell]
  }
  set ordered [lsort -real -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 3}]
}

# A chain that would end on a first stage or a crossing's source ends on
# the last other flop.
proc end_clear {cells} {
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    if {![lindex $cells $index 4]} {
      set last  [lindex $cells $index]
      set cells [lreplace $cells $index $index]
      return [linsert $cells end $last]
    }
  }
  error "scan_stitch: a chain holds only first stages and crossing sources"
}

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
# Port buffers may already stand behind the scan ports. The scan input
# is taken behind them, and the scan output's constant is replaced at the
# last buffer before the port.
proc scan_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![string match *buf* [[$inst getMaster] getName]]} {
      error "scan_stitch: $name already drives logic"
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_buffered"]
      [$inst findITerm X] connect $net
    }
  }
}

proc connect_scan_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set sink  $bterm
  set old   [$bterm getNet]
  while {$old ne "NULL"} {
    set output [driver $old]
    if {$output eq "" || ![string match *buf* [[[$output getInst] getMaster] getName]]} {
      break
    }
    set sink [[$output getInst] findITerm A]
    set old  [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match *tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

proc data_output_net {inst} {
  set output [$inst findITerm Q]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %8s %12s  %s" chain domain flops length_um last]

set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] == 0} {
    error "scan_stitch: chain $chain would hold no flop"
  }
  if {[llength $members] > $chain_limit} {
    puts "Scan stitch: chain $chain holds [llength $members] flops, over the limit of $chain_limit"
  }
  set members [end_clear [serpentine $members]]

  set net    [scan_input_net "scan_in\[$chain\]"]
  set length 0.0
  set from   {}
  foreach cell $members {
    lassign $cell inst x y
    [$inst findITerm SCD] connect $net
    set net [data_output_net $inst]
    if {$from ne ""} {
      set length [expr {$length + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    }
    set from [list $x $y]
  }
  connect_scan_output "scan_out\[$chain\]" $net

  set domain [expr {$chain == 0 ? "clk_adc" : "clk_dsp"}]
  puts $report [format "%-6d %-6s %8d %12.0f  %s" $chain $domain [llength $members] \
    [expr {$length / $dbu}] [[lindex $members end 0] getName]]
}
close $report

puts "Scan stitch: [llength $flops(adc)] clk_adc and [llength $flops(dsp)] clk_dsp flops in $chain_count chains"
