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
# along both of its long edges. Each keeps a band of 20% of its height at either edge for the
# address and read registers, and its middle is blocked as reserved room for the late
# failed-element mask at the bank write port, which holds the channel to 40%. A partial
# blockage (-max_density 40) was not used because the global placer emptied it completely.
# The mouths are kept clear for the first placement, because the crossbar wires enter there.
set channels [dict create \
  S [list [lindex [dict get $banks 6] 3] [lindex [dict get $banks 4] 1]] \
  N [list [lindex [dict get $banks 2] 3] [lindex [dict get $banks 0] 1]]]
set mouth 20.0
dict for {channel span} $channels {
  lassign $span y1 y2
  set band [expr {0.2 * ($y2 - $y1)}]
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
