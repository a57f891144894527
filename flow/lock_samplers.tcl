# ------------------------------------------------------------------
# lock_samplers.tcl: frame lock samplers beside their sources
# ------------------------------------------------------------------
# The ten paths from the write pointer and its parity to the lock
# samplers are bounded at 1.0 ns (constraints/crossings.tcl), of which
# clock to output and setup take about 0.75 ns. Global placement leaves
# a sampler up to 120 um from its source, and the wire and the larger
# cells that repair then picks cost about 40 ps of the bound. Each sampler
# goes beside the cell that drives its data pin before legalization.
set block [ord::get_db_block]
set moved 0

foreach cell [get_cells {u_capture.u_lock.u_pointer_sync.first_stage[*]* u_capture.u_lock.parity_falling*}] {
  set sampler [$block findInst [get_full_name $cell]]
  set data [$sampler findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    error "lock_samplers: [$sampler getName] has no connected data pin"
  }
  set source NULL
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "NULL"} {
    error "lock_samplers: nothing drives [$sampler getName]"
  }
  lassign [$source getLocation] x y
  $sampler setLocation [expr {$x + [[$source getMaster] getWidth]}] $y
  incr moved
}

if {$moved != 10} {
  error "lock_samplers: $moved lock samplers found, not 10"
}
puts "Lock samplers: $moved moved beside their sources"
