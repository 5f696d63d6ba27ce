# BANKS BY QUERY
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set outline [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }]
  if {[regexp {g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_sram[./]u_macro$} $name -> index]} {
    dict set banks $index $outline
  }
}
lassign [dict get $banks 6] tower_x
lassign [dict get $banks 1] - - tower_x2

# BANK CHANNELS
# Channel S lies between banks 6,7 and 4,5, channel N between banks 2,3 and 0,1, with SRAM pins
# along both of its long edges. Each keeps a band of 30% of its height at either edge for the
# address and read registers, and its middle is blocked as reserved room for the late
# failed-element mask at the bank write port. Route run 3 kept bands of 20%; they were filled
# to 55 to 85% in 20 um bins where channel S opens into the hub. The cells are the same, so the
# channel's utilization stays under 40% either way. A partial blockage (-max_density 40) was not
# used because the global placer emptied it completely.
# The mouths are kept clear for the first placement, because the crossbar wires enter there.
set channels [dict create \
  S [list [lindex [dict get $banks 6] 3] [lindex [dict get $banks 4] 1]] \
  N [list [lindex [dict get $banks 2] 3] [lindex [dict get $banks 0] 1]]]
set mouth 20.0
dict for {channel span} $channels {
  lassign $span y1 y2
  set band [expr {0.3 * ($y2 - $y1)}]
  create_blockage -region [list $tower_x [expr {$y1 + $band}] $tower_x2 [expr {$y2 - $band}]]
  create_blockage -region [list $tower_x $y1 [expr {$tower_x + $mouth}] $y2] -soft
  create_blockage -region [list [expr {$tower_x2 - $mouth}] $y1 $tower_x2 $y2] -soft
}

# Cells between the two banks of a row would be cut off, so the gap is blocked.
foreach {west east} {0 1 2 3 4 5 6 7} {
  lassign [dict get $banks $west] - y1 x1
  lassign [dict get $banks $east] x2 - - y2
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# ROOT CLOCK GATES
# The root gates of bf_clocks sit in one row at the top centre of the north channel, under the
# core_clk pad, so that every gated branch starts from the same point. They are fixed before
# global placement and the enable registers are drawn to them.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_clocks.*gate*/u_cell [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] < 4} { utl::error FLW 301 "found [llength $gates] root clock gates" }
set north_bottom ""
foreach inst [$block getInsts] {
  if {[regexp {u_mf[./]u_history_0[./]u_macro$} [$inst getName]]} { set north_bottom [[$inst getBBox] yMin] }
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set gate_y [expr {$north_bottom - [ord::microns_to_dbu 20.0]}]
set half_span [ord::microns_to_dbu 50.0]
set gate_row ""
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  set box [$row getBBox]
  if {[$box xMin] > $centre_x - $half_span || [$box xMax] < $centre_x + $half_span} continue
  if {$row_y <= $gate_y && ($gate_row eq "" || $row_y > [lindex [$gate_row getOrigin] 1])} { set gate_row $row }
}
if {$gate_row eq ""} { utl::error FLW 303 "no row under the north SRAMs for the root gates" }
set site [[$gate_row getSite] getWidth]
set pitch [expr {[[[lindex $gates 0] getMaster] getWidth] + 4 * $site}]
set row_x [lindex [$gate_row getOrigin] 0]
set gate_x [expr {$centre_x - [llength $gates] * $pitch / 2}]
set gate_x [expr {$row_x + ($gate_x - $row_x) / $site * $site}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setOrient [$gate_row getOrient]
  $gate setLocation $gate_x [lindex [$gate_row getOrigin] 1]
  $gate setPlacementStatus FIRM
  utl::info FLW 302 "[$gate getName] at [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns [lindex [$gate_row getOrigin] 1]]"
  incr gate_x $pitch
}

