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

# The clusters at sites added for far registers hold one cell of each
# kind, so that the chains can take the flops of more sites.
set small_mix [concat {*}[lmap {kind master count} $spare_mix {list $kind $master 1}]]

# Where the chains have no room for two flops at every site, full
# clusters take one (below, sites within the chain limit).
set single_mix [concat {*}[lmap {kind master count} $spare_mix {list $kind $master [expr {$kind eq "flop" ? 1 : $count}]}]]
set mixes     [dict create full $spare_mix small $small_mix single $single_mix]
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
set row_spans  [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set first_row [lindex [$block getRows] 0]
set ::spare_site_step  [[$first_row getSite] getWidth]
set ::spare_site_start [[$first_row getBBox] xMin]

# a narrow strip is found from its row ends, a low channel from its row
# bottoms, whatever the step
set row_edges   {}
set row_bottoms {}
dict for {band spans} $row_spans {
  lappend row_bottoms [lindex $band 0]
  foreach span $spans {
    lappend row_edges {*}$span
  }
}
set row_edges   [lsort -integer -unique $row_edges]
set row_bottoms [lsort -integer -unique $row_bottoms]
set ::spare_row_bottoms $row_bottoms

# A box starts on a site and a row, so that its spare flops can be fixed
# where their reach is measured. It moves up and right, never out of the
# part that holds the flops.
proc snap_site {site} {
  upvar #0 spare_site_step step spare_site_start start spare_row_bottoms bottoms
  lassign $site x_min y_min
  set x_min [expr {$start + int(ceil(double($x_min - $start) / $step)) * $step}]
  set index [lsearch -bisect -integer $bottoms $y_min]
  if {[lindex $bottoms $index] != $y_min} {
    incr index
  }
  return [lreplace $site 0 1 $x_min [lindex $bottoms $index]]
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

set core       [$block getCoreArea]
set width      [expr {round(32.0 * $dbu)}]
set height     [expr {round(20.0 * $dbu)}]
set narrow     [expr {round(20.0 * $dbu)}]
set tall       [expr {round(32.0 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set low_width  [expr {round(48.0 * $dbu)}]
set low_height [expr {4 * $row_height}]
set step       [expr {round(10.0 * $dbu)}]
set reach      [expr {$pitch / 3 / $step}]
set columns    [expr {([$core xMax] - [$core xMin]) / $pitch}]
set lines      [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_origin   [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y_origin   [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2}]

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
        lappend sites [snap_site [list $x_min $y_min $width $height full]]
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
# farthest. The reach is measured to the spare flops, which are packed
# first from the lower left corner of each box.
set reach_limit [expr {$::env(SPARE_REACH) * $dbu}]
set flop_index  [lsearch -exact $spare_mix flop]
set flop_master [$db findMaster [lindex $spare_mix [expr {$flop_index + 1}]]]
set search      [expr {round($::env(SPARE_REACH) * $dbu) / $step}]
set ::spare_flops [list [$flop_master getWidth] [$flop_master getHeight]]
set ::spare_site_flops [dict map {name mix} $mixes {lindex $mix [expr {$flop_index + 2}]}]

proc flop_points {site} {
  lassign $site x_min y_min site_width site_height mix
  lassign $::spare_flops flop_width flop_height
  set count [dict get $::spare_site_flops $mix]
  set x $x_min
  set y $y_min
  set points {}
  for {set number 0} {$number < $count} {incr number} {
    if {$x + $flop_width > $x_min + $site_width} {
      set x $x_min
      incr y $flop_height
    }
    lappend points [list [expr {$x + $flop_width / 2}] [expr {$y + $flop_height / 2}]]
    incr x $flop_width
  }
  return $points
}

proc site_distance {x y points} {
  set distance inf
  foreach point $points {
    set distance [expr {min($distance, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  return $distance
}

set far_offsets {}
for {set i -$search} {$i <= $search} {incr i} {
  for {set j -$search} {$j <= $search} {incr j} {
    lappend far_offsets [list [expr {hypot($i, $j)}] [expr {$i * $step}] [expr {$j * $step}]]
  }
}
set far_offsets [lsort -real -index 0 $far_offsets]

set nearest_site [lmap register $registers {expr {inf}}]
foreach site $sites {
  set points [flop_points $site]
  for {set index 0} {$index < [llength $registers]} {incr index} {
    lassign [lindex $registers $index] x y
    lset nearest_site $index [expr {min([lindex $nearest_site $index], [site_distance $x $y $points])}]
  }
}
set grid_count [llength $sites]

set added 0
set unserved {}
while {1} {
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

  # The strips beside macros are narrower than a site, so a tall box is
  # tried where the wide one does not fit. The channel between the two
  # SRAMs on the west side holds five rows (18.9 um), so a low box of
  # four rows is tried there.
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
  foreach bottom $row_bottoms {
    set rise [expr {$bottom + $low_height / 2 - $y}]
    if {abs($rise) > $reach_limit} {
      continue
    }
    for {set i -$search} {$i <= $search} {incr i} {
      set distance [expr {hypot($i * $step, $rise) / $step}]
      lappend candidates [list $distance [expr {$x + $i * $step - $low_width / 2}] $bottom $low_width $low_height]
    }
  }
  # Of the free boxes that serve the farthest register, the one that
  # serves most of the others still beyond the reach is taken, the
  # nearest among equals.
  set beyond {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    lassign [lindex $registers $index] register_x register_y
    if {[lindex $nearest_site $index] > $reach_limit && ![dict exists $unserved $index] &&
        abs($register_x - $x) <= 2 * $reach_limit && abs($register_y - $y) <= 2 * $reach_limit} {
      lappend beyond [list $register_x $register_y]
    }
  }
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate distance x_min y_min site_width site_height
    set points [flop_points [list $x_min $y_min $site_width $site_height small]]
    set gain 0
    foreach register $beyond {
      lassign $register register_x register_y
      if {abs($register_x - $x_min) < $reach_limit + $site_width && abs($register_y - $y_min) < $reach_limit + $site_height &&
          [site_distance $register_x $register_y $points] <= $reach_limit} {
        incr gain
      }
    }
    if {[site_distance $x $y $points] <= $reach_limit} {
      incr gain [llength $registers]
    }
    lappend ranked [list $gain {*}$candidate]
  }
  set ranked [lsort -integer -decreasing -index 0 [lsort -real -index 1 $ranked]]

  set found ""
  foreach candidate $ranked {
    lassign $candidate gain distance x_min y_min site_width site_height
    if {[rows_cover $row_spans [concat $fences $taken] $x_min $y_min [expr {$x_min + $site_width}] [expr {$y_min + $site_height}]]} {
      set found [snap_site [list $x_min $y_min $site_width $site_height small]]
      break
    }
  }
  if {$found eq ""} {
    dict set unserved $farthest 1
    continue
  }
  lappend sites $found
  incr added
  set points [flop_points $found]
  for {set index 0} {$index < [llength $registers]} {incr index} {
    lassign [lindex $registers $index] x y
    set distance [site_distance $x $y $points]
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

# ------------------------------------------------------------------
# Sites within the chain limit
# ------------------------------------------------------------------
# The site nearest the clk_adc flops clocks its spare flops from clk_adc,
# and the flops of the others go on the clk_dsp chains.
proc adc_nearest {sites centroid} {
  set choice  0
  set nearest inf
  for {set index 0} {$index < [llength $sites]} {incr index} {
    set distance [expr {hypot([lindex $sites $index 0] - [lindex $centroid 0], [lindex $sites $index 1] - [lindex $centroid 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set choice  $index
    }
  }
  return $choice
}

proc dsp_flops {sites adc_site} {
  set count 0
  for {set index 0} {$index < [llength $sites]} {incr index} {
    if {$index != $adc_site} {
      incr count [dict get $::spare_site_flops [lindex $sites $index 4]]
    }
  }
  return $count
}

# The grid does not know the added sites, so some grid sites serve only
# registers that other sites reach as well. These are dropped, the site
# that serves fewest registers first, which leaves room in the chains.
# Should the clk_dsp chains still be unable to take the spare flops, the
# full clusters that serve fewest registers take one flop instead of two,
# and only then do the sites that are alone in serving fewest registers
# go.
set capacity [expr {$::env(SCAN_CHAIN_LIMIT) * ($::env(SCAN_CHAINS) - 1) - $domain_count(dsp)}]
set adc_site [adc_nearest $sites $centroid(adc)]
set served {}
set serving [lmap register $registers {expr {0}}]
foreach site $sites {
  set points [flop_points $site]
  set list {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    lassign [lindex $registers $index] x y
    if {[site_distance $x $y $points] <= $reach_limit} {
      lappend list $index
      lset serving $index [expr {[lindex $serving $index] + 1}]
    }
  }
  lappend served $list
}

proc sole_count {list serving} {
  set count 0
  foreach index $list {
    if {[lindex $serving $index] == 1} {
      incr count
    }
  }
  return $count
}

set dropped 0
set singled 0
while {[llength $sites] > 1} {
  set choice -1
  set least inf
  for {set site 0} {$site < [llength $sites]} {incr site} {
    if {$site == $adc_site} {
      continue
    }
    set list [lindex $served $site]
    set sole [sole_count $list $serving]
    set cost [expr {$sole > 0 ? 1e9 * $sole + [llength $list] : [llength $list]}]
    if {$cost < $least} {
      set least  $cost
      set choice $site
    }
  }
  if {$least >= 1e9 && [dsp_flops $sites $adc_site] <= $capacity} {
    break
  }
  if {$least >= 1e9} {
    set single -1
    set fewest inf
    for {set site 0} {$site < [llength $sites]} {incr site} {
      if {$site != $adc_site && [lindex $sites $site 4] eq "full" && [llength [lindex $served $site]] < $fewest} {
        set fewest [llength [lindex $served $site]]
        set single $site
      }
    }
    if {$single >= 0} {
      lset sites $single 4 single
      incr singled
      continue
    }
  }
  foreach index [lindex $served $choice] {
    lset serving $index [expr {[lindex $serving $index] - 1}]
  }
  set sites  [lreplace $sites $choice $choice]
  set served [lreplace $served $choice $choice]
  if {$choice < $adc_site} {
    incr adc_site -1
  }
  incr dropped
}

set nearest_site [lmap register $registers {expr {inf}}]
foreach site $sites {
  set points [flop_points $site]
  for {set index 0} {$index < [llength $registers]} {incr index} {
    lassign [lindex $registers $index] x y
    lset nearest_site $index [expr {min([lindex $nearest_site $index], [site_distance $x $y $points])}]
  }
}
puts [format "Spare cells: %d grid sites, %d added for far registers, %d dropped, %d with one flop, %d of %d free clk_dsp chain places, farthest register %.0f um from a spare flop" \
  $grid_count $added $dropped $singled [dsp_flops $sites $adc_site] $capacity [expr {[tcl::mathfunc::max {*}$nearest_site] / double($dbu)}]]

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------
set cell_count 0
set cell_area  0.0
for {set index 0} {$index < [llength $sites]} {incr index} {
  lassign [lindex $sites $index] x_min y_min site_width site_height mix
  set domain [expr {$index == $adc_site ? "adc" : "dsp"}]
  set prefix spare_c$index
  lassign [branch_nets $domain_flops($domain) $reset_source($domain) $x_min $y_min] enable_net reset_net

  # cells in rows across the box, from its lower left corner
  set x $x_min
  set y $y_min
  set low_pins {}
  set held     {}
  foreach {kind master_name count} [dict get $mixes $mix] {
    set master [$db findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$number]
      if {$x + [$master getWidth] > $x_min + $site_width} {
        set x $x_min
        incr y $row_height
      }
      # the flops are fixed in their row's orientation, set ahead of the
      # location, which odb keeps at the lower left corner
      if {$kind eq "flop"} {
        $inst setOrient [dict get $row_orient $y]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus [expr {$kind eq "flop" ? "FIRM" : "PLACED"}]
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

puts [format "Spare cells: %d clusters at a %.0f um pitch, %d of them small, %d cells, %.0f um2, cluster %d on clk_adc" \
  [llength $sites] [expr {$pitch / double($dbu)}] [llength [lsearch -all -index 4 $sites small]] $cell_count $cell_area $adc_site]
