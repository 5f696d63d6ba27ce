set block [ord::get_db_block]

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no bits of bus $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# PIN ORDER
# Every signal pin sits on the west edge, facing the crossbar hub, in groups
# from south to north. The clock enters in the middle of the edge.
set order [concat \
  scan_in scan_en test_mode \
  [bus_bits operand] \
  core_clk \
  [bus_bits addr_issue] issue_valid \
  beam_start [bus_bits beam_slope] [bus_bits beam_sample] \
  rst_n \
  acc_valid [bus_bits result_re] [bus_bits result_im] \
  scan_out]

# Every port must be in the list exactly once.
set ports [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $ports] ne [lsort -unique $order]} {
  error "pins.tcl: the pin order and the ports of [$block getName] differ"
}

# PIN ROW
# Pins go on Metal3 tracks (0.42 um) and are spread evenly over the core's
# height with a whole number of tracks between neighbours.
set core [$block getCoreArea]
set track 0.42
set bottom [expr {[ord::dbu_to_microns [$core yMin]] + 2 * $track}]
set top [expr {[ord::dbu_to_microns [$core yMax]] - 2 * $track}]
set steps [expr {int(($top - $bottom) / $track / ([llength $order] - 1))}]
set pitch [expr {$steps * $track}]
set start [expr {$bottom + round((($top - $bottom) - $pitch * ([llength $order] - 1)) / 2 / $track) * $track}]
puts [format "pins.tcl: %d pins at a pitch of %.2f um from y = %.2f um" [llength $order] $pitch $start]

set index 0
foreach name $order {
  place_pin -pin_name $name -layer Metal3 \
    -location [list 0.0 [expr {$start + $index * $pitch}]] \
    -pin_size {0.8 0.2} -force_to_die_boundary
  incr index
}
