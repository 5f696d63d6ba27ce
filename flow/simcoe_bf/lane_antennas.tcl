# LANE ANTENNA DIODES
# The lane's abstract has no antenna values, so the router cannot see the gate area behind a
# lane input or the diffusion behind a lane output. Every net that enters a lane gets an
# sg13g2_antennanp at the lane pin, and every gate that a lane output drives gets one beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set offset [ord::microns_to_dbu 3.0]
set count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "bf_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set targets {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend targets [expr {[$box xMin] - $offset}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$lane getMaster]} continue
        lassign [[$load getInst] getLocation] x y
        lappend targets [expr {$x - $offset}] $y
      }
    }
    foreach {x y} $targets {
      set diode [odb::dbInst_create $block $diode_master "lane_antenna_$count"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr count
    }
  }
}
utl::info FLW 501 "$count antenna diodes at lane pins and at the gates that lanes drive"
detailed_placement
check_placement
global_connect
