# ------------------------------------------------------------------
# clock_gates.tcl: register clock gates at their register clusters
# ------------------------------------------------------------------
# Global placement puts each register clock gate by its enable logic, up to
# 400 um from the registers that it clocks, and some groups spread over
# 900 um. Each gate goes to the centroid of its registers. A group is
# split in two, again and again, while it holds more registers than the
# cluster size or reaches farther than the cluster reach from its
# centroid, and each further part gets a copy of the gate on the same
# clock, enable and test enable, at its own centroid. The clock
# controllers' own gates are another cell and stay as they are.
#
# Each gate or copy drives a subtree of its own, which cts.tcl builds
# ahead of the main trees, so the buffers below the gate switch only in
# the enabled cycles. Gates that each drove a single leaf of 8 registers
# (944 cells for 119 gates) left the tree above them switching on every
# cycle. The limits of 64 registers and 150 um keep each subtree two
# levels deep, so that the main trees can balance it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gate_cell     sg13g2_slgcp_1
set cluster_reach [expr {150.0 * $dbu}]
set cluster_size  64

proc sink_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc reach {sinks} {
  lassign [centroid $sinks] x y
  set farthest 0.0
  foreach sink $sinks {
    set farthest [expr {max($farthest, abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y))}]
  }
  return $farthest
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------
# Two-means from the two sinks farthest apart along the longer side,
# repeated while a part is too large or reaches too far. Each sink is
# {iterm x y}.
proc two_means {sinks} {
  set x_values [lmap sink $sinks {lindex $sink 1}]
  set y_values [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] >=
                   [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set centers [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set parts {{} {}}
    foreach sink $sinks {
      set distances [lmap center $centers {
        expr {abs([lindex $sink 1] - [lindex $center 0]) + abs([lindex $sink 2] - [lindex $center 1])}
      }]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset parts $side [linsert [lindex $parts $side] end $sink]
    }
    if {[llength [lindex $parts 0]] == 0 || [llength [lindex $parts 1]] == 0} {
      return [list $sinks]
    }
    set moved [lmap part $parts {centroid $part}]
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }
  return $parts
}

proc clusters {sinks limit size} {
  if {[llength $sinks] < 2 || ([reach $sinks] <= $limit && [llength $sinks] <= $size)} {
    return [list $sinks]
  }
  set parts [two_means $sinks]
  if {[llength $parts] == 1} {
    return $parts
  }
  return [concat [clusters [lindex $parts 0] $limit $size] [clusters [lindex $parts 1] $limit $size]]
}

# ------------------------------------------------------------------
# Gates and copies
# ------------------------------------------------------------------
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_cell} {
    lappend gates $inst
  }
}

set report [open $::env(REPORTS_DIR)/clock_gates.rpt w]
puts $report [format "%-64s %6s %7s %10s %10s" gate sinks copies reach_um moved_um]

set copies 0
foreach gate $gates {
  set name   [$gate getName]
  set master [$gate getMaster]
  set output [[$gate findITerm GCLK] getNet]
  set sinks  {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list $iterm {*}[sink_center $iterm]]
    }
  }
  if {[llength $sinks] == 0} {
    error "clock_gates: $name clocks nothing"
  }

  # The largest cluster keeps the gate and its net.
  set parts [lsort -integer -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    [clusters $sinks $cluster_reach $cluster_size]]
  set before [list [[$gate getBBox] xMin] [[$gate getBBox] yMin]]
  set number 0
  foreach part $parts {
    if {$number == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block $master ${name}_clone$number]
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clone${number}_clock]
      $net setSigType [$output getSigType]
      [$inst findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [centroid $part] x y
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    incr number
  }
  lassign $before x y
  puts $report [format "%-64s %6d %7d %10.0f %10.0f" $name [llength $sinks] [expr {$number - 1}] \
    [expr {[reach $sinks] / $dbu}] \
    [expr {(abs([[$gate getBBox] xMin] - $x) + abs([[$gate getBBox] yMin] - $y)) / $dbu}]]
}
close $report
puts "Clock gates: [llength $gates] gates at their registers' centroids, $copies copies for spread groups"

# Copies join the supplies by the grid's rules. Repair after this step
# buffers the enable and scan_en nets that the copies widen, and
# legalization places them.
global_connect
