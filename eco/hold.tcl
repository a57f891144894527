# ------------------------------------------------------------------
# hold.tcl: HOLD bit of the excision unit on spare cells
# ------------------------------------------------------------------
set block_name $::env(DESIGN_NAME)
set report_file $::env(REPORTS_DIR)/eco_hold.rpt

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Netlist access
# ------------------------------------------------------------------
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_hold: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_hold: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "eco_hold: net [$net getName] has no driver"
}

# the cell behind buffers
proc source_of {net} {
  set inst [driver_of $net]
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set inst [driver_of [pin_net $inst A]]
  }
  return $inst
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco_hold: [$inst getName] is a [[$inst getMaster] getName], not $pattern"
  }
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

# ------------------------------------------------------------------
# Existing logic
# ------------------------------------------------------------------
# Synthesis decodes the CONTROL load differently in each block, so the
# load select and the decode of offset 0x000 are named from each block's
# release 1.3 netlist, with the select's polarity (1: high while CONTROL
# is loaded). Each must lie in the fan-in of the enable flop's D input,
# and the equivalence proofs judge the result.
set named_nets {
  agraffe_isu     {select _037908_ select_high_on_load 1 not_offset_zero _027863_}
  agraffe_isu_2ch {select _026324_ select_high_on_load 1 not_offset_zero _018067_}
}
if {![dict exists $named_nets $block_name]} {
  error "eco_hold: no named nets for $block_name"
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_hold: no net $name"
  }
  return $net
}

# nets that reach a pin within a number of cells
proc fan_in {net depth} {
  set nets [dict create [$net getName] 1]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      set inst [driver_of $current]
      if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && ![dict exists $nets [$input getName]]} {
          dict set nets [$input getName] 1
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $nets
}

set enable_flop     [instance {u_excision.u_registers.enable$_DFFE_PP0P_}]
set select_net      [named_net [dict get $named_nets $block_name select]]
set select_on_load  [dict get $named_nets $block_name select_high_on_load]
set not_offset_zero [named_net [dict get $named_nets $block_name not_offset_zero]]
if {![dict exists [fan_in [pin_net $enable_flop D] 4] [$select_net getName]]} {
  error "eco_hold: [$select_net getName] does not reach the enable flop"
}
if {![dict exists [fan_in $select_net 4] [$not_offset_zero getName]]} {
  error "eco_hold: [$not_offset_zero getName] does not reach the CONTROL load"
}

set write_data [pin_net [instance {u_excision.u_registers.request_wdata[1]$_DFF_PP0_}] Q]

# sum_valid is step_valid and no THRESHOLD write
set sum_flop  [instance {u_excision.u_threshold.sum_valid$_DFF_PP0_}]
set sum_gate  [source_of [pin_net $sum_flop D]]
expect_master $sum_gate sg13g2_and2_*
set step_flop [instance {u_excision.u_threshold.step_valid$_DFF_PP0_}]
set step_pin  ""
foreach pin {A B} {
  if {[source_of [pin_net $sum_gate $pin]] eq $step_flop} {
    set step_pin $pin
  }
}
if {$step_pin eq ""} {
  error "eco_hold: step_valid does not reach [$sum_gate getName]"
}

# read data bit 1 is the request and the inverse of two and-or groups
set read_flop [instance {u_excision.u_registers.reg_rdata[1]$_DFF_PP0_}]
set read_gate [source_of [pin_net $read_flop D]]
expect_master $read_gate sg13g2_a21oi_*
set read_group [pin_net $read_gate A1]

# ------------------------------------------------------------------
# Spare cluster
# ------------------------------------------------------------------
# The cluster nearest the cells that the change joins.
set anchors [list $enable_flop $sum_flop $read_flop $sum_gate $read_gate]
set anchor_x 0.0
set anchor_y 0.0
foreach inst $anchors {
  set box [$inst getBBox]
  set anchor_x [expr {$anchor_x + [$box xCenter] / double([llength $anchors])}]
  set anchor_y [expr {$anchor_y + [$box yCenter] / double([llength $anchors])}]
}
set cluster ""
set nearest inf
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_flop0$} [$inst getName] -> number]} {
    set box [$inst getBBox]
    set distance [expr {hypot([$box xCenter] - $anchor_x, [$box yCenter] - $anchor_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set cluster $number
    }
  }
}
if {$cluster eq ""} {
  error "eco_hold: the block has no spare flop"
}

set hold_flop    [instance spare_c${cluster}_flop0]
set hold_mux     [instance spare_c${cluster}_mux0]
set step_and     [instance spare_c${cluster}_and0]
set read_oai     [instance spare_c${cluster}_oai0]
set read_inv     [instance spare_c${cluster}_inv0]
set spares       [list $hold_flop $hold_mux $step_and $read_oai $read_inv]

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------
# Every net whose pins change loses its wires, so that it is routed anew.
proc touch {net} {
  dict set ::eco_touched [$net getName] $net
}
set ::eco_touched [dict create]

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_hold: net $name exists"
  }
  return $net
}

global_route -start_incremental

foreach inst $spares {
  $inst setDoNotTouch 0
}

# HOLD loads request_wdata[1] with the other CONTROL fields
set hold_next [new_net eco_hold_next]
set hold_low  [new_net eco_hold_n]
if {$select_on_load} {
  reconnect $hold_mux A0 [pin_net $hold_flop Q]
  reconnect $hold_mux A1 $write_data
} else {
  reconnect $hold_mux A0 $write_data
  reconnect $hold_mux A1 [pin_net $hold_flop Q]
}
reconnect $hold_mux S $select_net
reconnect $hold_mux X  $hold_next
reconnect $hold_flop D $hold_next
reconnect $hold_flop Q_N $hold_low

# the loop step passes only while HOLD is clear
set step_kept [new_net eco_step_kept]
reconnect $step_and A [pin_net $sum_gate $step_pin]
reconnect $step_and B $hold_low
reconnect $step_and X $step_kept
reconnect $sum_gate $step_pin $step_kept

# HOLD reads back at bit 1 of CONTROL
set read_low  [new_net eco_read_group_n]
set read_kept [new_net eco_read_group]
reconnect $read_oai A1 $not_offset_zero
reconnect $read_oai A2 $hold_low
reconnect $read_oai B1 $read_group
reconnect $read_oai Y  $read_low
reconnect $read_inv A  $read_low
reconnect $read_inv Y  $read_kept
reconnect $read_gate A1 $read_kept

foreach inst $spares {
  $inst setDoNotTouch 1
}

# a tapped net must stay within the fanout limit
dict for {name net} $::eco_touched {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq "" && [llength [$net getBTerms]] == 0} {
    error "eco_hold: net $name is left without a driver"
  }
  if {[load_count $net] > $::env(TIE_FANOUT)} {
    error "eco_hold: net $name drives [load_count $net] pins"
  }
  if {[load_count $net] == 0 && ![string match spare_* [[$driver getInst] getName]]} {
    error "eco_hold: net $name is left without a load"
  }
}

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_hold.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_hold.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_hold.spef

set report [open $report_file w]
puts $report "Spare cluster $cluster, [format %.1f [expr {$nearest / $dbu}]] um from the cells that it joins"
foreach inst $spares {
  set box [$inst getBBox]
  puts $report [format "spare %-24s %-20s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
dict for {name net} $::eco_touched {
  puts $report "net $name"
}
puts $report "antenna violations $antenna_violations"
close $report

foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -through [get_nets {eco_hold_next eco_step_kept eco_read_group}] \
      -format full_clock_expanded -fields {slew cap} -digits 3 > $::env(REPORTS_DIR)/eco_hold_${corner}_${delay}.rpt
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
