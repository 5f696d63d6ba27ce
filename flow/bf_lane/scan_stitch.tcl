# ROUGH PLACEMENT
# The pins are fixed in the floorplan, so the flow skips its placement
# without pins. A quick initial placement stands in for it, because the
# chain is ordered by the flops' locations.
set block [ord::get_db_block]
global_placement -skip_nesterov_place -density [place_density_with_lb_addon]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {![llength $flops]} {
  error "scan_stitch.tcl: no scan flops in [$block getName]"
}

# CHAIN ORDER
# The chain runs through an even number of horizontal bands about 20 um
# high, eastward in the first band and westward in the next, so that it
# starts beside scan_in at the south end of the west edge and ends beside
# scan_out at the north end.
set core [$block getCoreArea]
set bands [expr {2 * max(1, round([ord::dbu_to_microns [$core dy]] / 40.0))}]
set band_height [expr {double([$core dy]) / $bands}]
set ordered {}
for {set band 0} {$band < $bands} {incr band} {
  set members {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    if {$index == $band} {
      lappend members $flop
    }
  }
  set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
  foreach flop [lsort -integer $direction -index 1 $members] {
    lappend ordered [lindex $flop 0]
  }
}

# STITCHING
set scan_in [[$block findBTerm scan_in] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set previous $scan_in
foreach inst $ordered {
  [$inst findITerm SCD] connect $previous
  [$inst findITerm SCE] connect $scan_en
  set previous [[$inst findITerm Q] getNet]
}

# The RTL ties scan_out low. Its tie cell goes, and a buffer from the last
# flop drives the port, so no functional net gets a second port.
set scan_out [[$block findBTerm scan_out] getNet]
foreach iterm [$scan_out getITerms] {
  if {[$iterm isOutputSignal]} {
    odb::dbInst_destroy [$iterm getInst]
  }
}
set last [lindex $ordered end]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer]
[$buffer findITerm A] connect $previous
[$buffer findITerm X] connect $scan_out
$buffer setLocation {*}[$last getLocation]
$buffer setPlacementStatus PLACED
global_connect

puts "scan_stitch.tcl: one chain of [llength $ordered] flops in $bands bands, scan_in to scan_out"
