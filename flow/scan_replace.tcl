# ------------------------------------------------------------------
# scan_replace.tcl: scan flip-flops in place of plain ones
# ------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The controllers' own registers and the reset synchronizers stay plain
# flip-flops, because they keep running or releasing while shifting.
set plain_instances {
  u_dsp_clock_controller.* u_adc_clock_controller.*
  u_dsp_reset_sync.* u_adc_reset_sync.* u_cmd_reset_sync.*
}

proc is_plain {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: scan_en drives no net"
}

# ------------------------------------------------------------------
# Flip-flops to replace
# ------------------------------------------------------------------
set replace {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(df|dl)} $master]} {
    continue
  }
  if {[is_plain [$inst getName] $plain_instances]} {
    incr plain
  } elseif {[dict exists $scan_masters $master]} {
    lappend replace $inst
  } else {
    error "scan_replace: [$inst getName] is a $master, which has no scan version"
  }
}

# ------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------
# The kit's scan flops have two more pins than the plain ones, so each
# flop is made anew under its own name and takes over its nets. The scan
# data inputs stay open until the chains are stitched after placement.
foreach inst $replace {
  set name   [$inst getName]
  set master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
  set nets   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}

puts "Scan replace: [llength $replace] scan flops, $plain plain flops kept"
