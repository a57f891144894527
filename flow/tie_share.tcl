# ------------------------------------------------------------------
# tie_share.tcl: tie cells shared by nearby pins
# ------------------------------------------------------------------
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set fanout $::env(TIE_FANOUT)

set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# ------------------------------------------------------------------
# Tied pins by constant
# ------------------------------------------------------------------
# The floorplan gives every tied pin a tie cell of its own, which global
# placement puts next to it. A tie that drives a port stays as it is. So
# does one on an SRAM pin, because repair gives every tied block input a
# tie of its own again.
foreach {master output} $tie_outputs {
  set ties($master)  {}
  set loads($master) {}
  set alone($master) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_outputs $master] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_outputs $master]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inputs   {}
  set on_block 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
      set on_block [expr {$on_block || [[[$iterm getInst] getMaster] isBlock]}]
    }
  }
  if {$on_block} {
    incr alone($master)
    continue
  }
  set box [$inst getBBox]
  lappend ties($master) $inst
  foreach iterm $inputs {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set load_box [[$iterm getInst] getBBox]
      set x [$load_box xCenter]
      set y [$load_box yCenter]
    }
    lappend loads($master) [list $iterm $x $y [$box xMin] [$box yMin]]
  }
}

# ------------------------------------------------------------------
# Groups by location
# ------------------------------------------------------------------
# Each set is halved across its longer side at a multiple of the fanout,
# so that n pins need exactly ceil(n / fanout) ties.
proc tie_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set x_values [lmap pin $pins {lindex $pin 1}]
  set y_values [lmap pin $pins {lindex $pin 2}]
  set width  [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set count  [expr {([llength $pins] + $size - 1) / $size}]
  set split  [expr {$size * ($count / 2)}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
                 [tie_groups [lrange $sorted $split end] $size]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ------------------------------------------------------------------
# Sharing
# ------------------------------------------------------------------
# Each group keeps the tie of one of its pins and takes it to the median
# of the group's former ties, which stand clear of macros and halos.
set report [open $::env(REPORTS_DIR)/tie_share.rpt w]
puts $report [format "%-14s %8s %12s %11s %13s %13s %11s" constant pins ties_before ties_after \
  largest_fanout mean_reach_um sram_pins]

foreach {master output} $tie_outputs {
  set groups [tie_groups $loads($master) $fanout]
  set kept   {}
  set distance 0.0
  foreach group $groups {
    set tie ""
    foreach pin $group {
      set candidate [[[[lindex $pin 0] getNet] getFirstOutput] getInst]
      if {![dict exists $kept $candidate]} {
        set tie $candidate
        break
      }
    }
    if {$tie eq ""} {
      error "tie_share: every tie of a group of $master pins serves another group"
    }
    set net [[$tie findITerm $output] getNet]
    set x [median [lmap pin $group {lindex $pin 3}]]
    set y [median [lmap pin $group {lindex $pin 4}]]
    foreach pin $group {
      set iterm [lindex $pin 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      set distance [expr {$distance + abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}]
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    dict set kept $tie 1
  }

  set largest 0
  foreach tie $ties($master) {
    set net [[$tie findITerm $output] getNet]
    set count [expr {[llength [$net getITerms]] - 1}]
    if {$count == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    } else {
      set largest [expr {max($largest, $count)}]
    }
  }
  if {$largest > $fanout} {
    error "tie_share: a $master drives $largest pins, over $fanout"
  }

  set pins [llength $loads($master)]
  puts $report [format "%-14s %8d %12d %11d %13d %13.1f %11d" $master $pins [llength $ties($master)] \
    [dict size $kept] $largest [expr {$pins ? $distance / $pins / $dbu : 0.0}] $alone($master)]
  puts "Tie share: $pins pins of $master on [dict size $kept] ties, [llength $ties($master)] before,\
    $alone($master) SRAM pins on ties of their own"
}
close $report
