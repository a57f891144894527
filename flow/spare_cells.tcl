# ------------------------------------------------------------------
# spare_cells.tcl: spare cell clusters over the core
# ------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# cluster contents, master and count
set spare_mix {
  flop  sg13g2_sdfrbp_1      2
  nand  sg13g2_nand2_1       2
  nor   sg13g2_nor2_1        2
  and   sg13g2_and2_1        1
  or    sg13g2_or2_1         1
  aoi   sg13g2_a21oi_1       1
  oai   sg13g2_o21ai_1       1
  xor   sg13g2_xor2_1        1
  inv   sg13g2_inv_1         2
  mux   sg13g2_mux2_1        2
  buf   sg13g2_buf_2         1
  bufx  sg13g2_buf_4         1
  delay sg13g2_dlygate4sd3_1 1
  diode sg13g2_antennanp     2
}
set tie_fanout $::env(TIE_FANOUT)

# ------------------------------------------------------------------
# Clock, reset and scan enable of each domain
# ------------------------------------------------------------------
# A spare flop takes the ungated root of its domain, so that the tree
# builder hangs it on a nearby leaf. Reset and scan enable come from the
# branches of nearby flops that can take two more loads, and the reset
# from the synchronizer that most of the domain's flops share.
set roots {adc u_adc_clock_controller.u_clock_mux.u_cell dsp u_dsp_clock_controller.u_clock_mux.u_cell}
foreach {domain cell} $roots {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "spare_cells: no clock mux $cell"
  }
  set clock_net($domain) [[$inst findITerm X] getNet]
  set reset_votes($domain) [dict create]
  set domain_flops($domain) {}
}

proc net_source {net pin} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [$box xCenter] [$box yCenter]]
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set source [net_source [[$inst findITerm CLK] getNet] CLK]
  foreach {domain cell} $roots {
    if {$source eq $cell} {
      set reset [[$inst findITerm RESET_B] getNet]
      set source_name [net_source $reset RESET_B]
      dict incr reset_votes($domain) $source_name
      lappend domain_flops($domain) [list [$box xCenter] [$box yCenter] [[$inst findITerm SCE] getNet] $reset $source_name]
    }
  }
}
foreach domain {adc dsp} {
  set domain_count($domain) [llength $domain_flops($domain)]
  if {$domain_count($domain) == 0} {
    error "spare_cells: no scan flop on the $domain clock"
  }
  set votes [lsort -stride 2 -index 1 -integer -decreasing $reset_votes($domain)]
  set reset_source($domain) [lindex $votes 0]
  set x_sum 0.0
  set y_sum 0.0
  foreach flop $domain_flops($domain) {
    set x_sum [expr {$x_sum + [lindex $flop 0]}]
    set y_sum [expr {$y_sum + [lindex $flop 1]}]
  }
  set centroid($domain) [list [expr {$x_sum / $domain_count($domain)}] [expr {$y_sum / $domain_count($domain)}]]
}

# the nets of the nearest flop whose branches have room for a cluster
set ::spare_added_loads [dict create]
proc branch_nets {flops source x y} {
  upvar #0 spare_added_loads added
  set room [expr {$::env(TIE_FANOUT) - 2}]
  set sorted [lsort -real -index 0 [lmap flop $flops {
    list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] {*}[lrange $flop 2 end]
  }]]
  set enable ""
  set reset  ""
  foreach flop $sorted {
    lassign $flop distance enable_net reset_net flop_source
    foreach {kind net} [list enable $enable_net reset $reset_net] {
      if {[set $kind] ne "" || ($kind eq "reset" && $flop_source ne $source)} {
        continue
      }
      set loads [expr {[load_count $net] + ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0)}]
      if {$loads <= $room} {
        set $kind $net
      }
    }
    if {$enable ne "" && $reset ne ""} {
      break
    }
  }
  if {$enable eq "" || $reset eq ""} {
    error "spare_cells: no scan enable or reset branch with room near $x $y"
  }
  return [list $enable $reset]
}

# ------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------
# Sites lie on a square grid over the core. A site whose box is not
# covered by rows (macros, halos, the notch) or inside a fence moves to the nearest free
# box within a third of the pitch, or is dropped.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc rows_cover {row_spans fences x_min y_min x_max y_max} {
  foreach fence $fences {
    lassign $fence a_min b_min a_max b_max
    if {$x_min < $a_max && $a_min < $x_max && $y_min < $b_max && $b_min < $y_max} {
      return 0
    }
  }
  set crossed 0
  dict for {band spans} $row_spans {
    lassign $band low high
    if {$high <= $y_min || $low >= $y_max} {
      continue
    }
    incr crossed
    set covered 0
    foreach span $spans {
      if {[lindex $span 0] <= $x_min && [lindex $span 1] >= $x_max} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return [expr {$crossed > 0}]
}

set core     [$block getCoreArea]
set width    [expr {round(32.0 * $dbu)}]
set height   [expr {round(20.0 * $dbu)}]
set narrow   [expr {round(20.0 * $dbu)}]
set tall     [expr {round(32.0 * $dbu)}]
set step     [expr {round(10.0 * $dbu)}]
set reach    [expr {$pitch / 3 / $step}]
set columns  [expr {([$core xMax] - [$core xMin]) / $pitch}]
set lines    [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_origin [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y_origin [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2}]

set offsets {}
for {set i -$reach} {$i <= $reach} {incr i} {
  for {set j -$reach} {$j <= $reach} {incr j} {
    lappend offsets [list [expr {hypot($i, $j)}] [expr {$i * $step}] [expr {$j * $step}]]
  }
}
set offsets [lsort -real -index 0 $offsets]

set sites {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_origin + $column * $pitch}]
    set y [expr {$y_origin + $line * $pitch}]
    foreach offset $offsets {
      set x_min [expr {$x + [lindex $offset 1] - $width / 2}]
      set y_min [expr {$y + [lindex $offset 2] - $height / 2}]
      if {[rows_cover $row_spans $fences $x_min $y_min [expr {$x_min + $width}] [expr {$y_min + $height}]]} {
        lappend sites [list $x_min $y_min $width $height]
        break
      }
    }
  }
}

# ------------------------------------------------------------------
# Sites for far registers
# ------------------------------------------------------------------
# Registers between macros can lie far from every grid site. While one
# lies beyond the reach, a site is added at the free box nearest to the
# farthest, as long as the clk_dsp chains stay within their limit.
set reach_limit [expr {$::env(SPARE_REACH) * $dbu}]
set flop_count  [lindex $spare_mix [expr {[lsearch -exact $spare_mix flop] + 2}]]
set site_limit  [expr {($::env(SCAN_CHAIN_LIMIT) * ($::env(SCAN_CHAINS) - 1) - $domain_count(dsp)) / $flop_count + 1}]
set search      [expr {round($::env(SPARE_REACH) * $dbu) / $step}]

set far_offsets {}
for {set i -$search} {$i <= $search} {incr i} {
  for {set j -$search} {$j <= $search} {incr j} {
    lappend far_offsets [list [expr {hypot($i, $j)}] [expr {$i * $step}] [expr {$j * $step}]]
  }
}
set far_offsets [lsort -real -index 0 $far_offsets]

# a narrow strip is found from its row ends, whatever the step
set row_edges {}
dict for {band spans} $row_spans {
  foreach span $spans {
    lappend row_edges {*}$span
  }
}
set row_edges [lsort -integer -unique $row_edges]

set nearest_site {}
foreach register $registers {
  set distance inf
  foreach site $sites {
    lassign $site x_min y_min site_width site_height
    set distance [expr {min($distance, hypot([lindex $register 0] - $x_min - $site_width / 2,
                                             [lindex $register 1] - $y_min - $site_height / 2))}]
  }
  lappend nearest_site $distance
}

set added 0
set unserved {}
while {[llength $sites] < $site_limit} {
  set farthest -1
  set far_distance 0.0
  for {set index 0} {$index < [llength $registers]} {incr index} {
    set distance [lindex $nearest_site $index]
    if {$distance > $far_distance && ![dict exists $unserved $index]} {
      set far_distance $distance
      set farthest $index
    }
  }
  if {$far_distance <= $reach_limit} {
    break
  }
  # the strips beside macros are narrower than a site, so a tall box is
  # tried where the wide one does not fit
  lassign [lindex $registers $farthest] x y
  set taken [lmap site $sites {
    lassign $site x_min y_min site_width site_height
    list $x_min $y_min [expr {$x_min + $site_width}] [expr {$y_min + $site_height}]
  }]
  set candidates {}
  foreach offset $far_offsets {
    lassign $offset distance i j
    lappend candidates [list $distance [expr {$x + $i - $width / 2}] [expr {$y + $j - $height / 2}] $width $height]
    lappend candidates [list $distance [expr {$x + $i - $narrow / 2}] [expr {$y + $j - $tall / 2}] $narrow $tall]
  }
  foreach edge $row_edges {
    if {abs($edge - $x) > $reach_limit} {
      continue
    }
    for {set j -$search} {$j <= $search} {incr j} {
      set y_min [expr {$y + $j * $step - $tall / 2}]
      foreach x_min [list $edge [expr {$edge - $narrow}]] {
        set distance [expr {hypot($x_min + $narrow / 2 - $x, $j * $step) / $step}]
        lappend candidates [list $distance $x_min $y_min $narrow $tall]
      }
    }
  }
  set found ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x_min y_min site_width site_height
    if {[rows_cover $row_spans [concat $fences $taken] $x_min $y_min [expr {$x_min + $site_width}] [expr {$y_min + $site_height}]]} {
      set found [list $x_min $y_min $site_width $site_height]
      break
    }
  }
  if {$found eq ""} {
    dict set unserved $farthest 1
    continue
  }
  lappend sites $found
  incr added
  lassign $found x_min y_min site_width site_height
  for {set index 0} {$index < [llength $registers]} {incr index} {
    set distance [expr {hypot([lindex $registers $index 0] - $x_min - $site_width / 2,
                              [lindex $registers $index 1] - $y_min - $site_height / 2)}]
    if {$distance < [lindex $nearest_site $index]} {
      lset nearest_site $index $distance
    }
  }

  # a register that even the nearest free box leaves beyond the reach
  # gets no further site
  if {[lindex $nearest_site $farthest] > $reach_limit} {
    dict set unserved $farthest 1
  }
}
puts [format "Spare cells: %d sites added for far registers, farthest register %.0f um from a site" \
  $added [expr {[tcl::mathfunc::max {*}$nearest_site] / double($dbu)}]]

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------
# The site nearest the clk_adc flops clocks its spare flops from clk_adc.
set adc_site 0
set nearest  inf
foreach site $sites {
  set distance [expr {hypot([lindex $site 0] - [lindex $centroid(adc) 0], [lindex $site 1] - [lindex $centroid(adc) 1])}]
  if {$distance < $nearest} {
    set nearest  $distance
    set adc_site [lsearch -exact $sites $site]
  }
}

set row_height [expr {round(3.78 * $dbu)}]
set cell_count 0
set cell_area  0.0
for {set index 0} {$index < [llength $sites]} {incr index} {
  lassign [lindex $sites $index] x_min y_min site_width
  set domain [expr {$index == $adc_site ? "adc" : "dsp"}]
  set prefix spare_c$index
  lassign [branch_nets $domain_flops($domain) $reset_source($domain) $x_min $y_min] enable_net reset_net

  # cells in rows across the box, from its lower left corner
  set x $x_min
  set y $y_min
  set low_pins {}
  set held     {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$number]
      if {$x + [$master getWidth] > $x_min + $site_width} {
        set x $x_min
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr cell_count
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net($domain)
        [$inst findITerm RESET_B] connect $reset_net
        [$inst findITerm SCE] connect $enable_net
        dict incr ::spare_added_loads [$enable_net getName]
        dict incr ::spare_added_loads [$reset_net getName]
        lappend low_pins [$inst findITerm D]
        continue
      }
      lappend held $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend low_pins $iterm
        }
      }
    }
  }

  # ties of at most the fanout limit each
  set tie_master [$db findMaster sg13g2_tielo]
  for {set first 0} {$first < [llength $low_pins]} {incr first $tie_fanout} {
    set number [expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$number]
    if {$x + [$tie_master getWidth] > $x_min + $site_width} {
      set x $x_min
      incr y $row_height
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend held $tie
    incr x [$tie_master getWidth]
    incr cell_count
    set cell_area [expr {$cell_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
    set net [odb::dbNet_create $block ${prefix}_low$number]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
  }

  # the tree builder refuses a flop that it may not touch, so only the
  # other cells are kept from repair
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

puts [format "Spare cells: %d clusters at a %.0f um pitch, %d cells, %.0f um2, cluster %d on clk_adc" \
  [llength $sites] [expr {$pitch / double($dbu)}] $cell_count $cell_area $adc_site]
