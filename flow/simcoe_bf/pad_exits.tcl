# PAD EXIT LENGTH
# Pad.fR of the SG13G2 Layout Rules (section 6.9, Pad Dimensions) asks for 7 um of straight
# metal where a pad's metal leaves dfpad. The kit's pad cells stop their pad metal 3 um inside
# the cell, where the cell's supply rails begin, so each bond pad is moved out by this length
# and joined to its pad cell by a stub on every layer of the bond pad's pin.
set pad_exit_length 7.0

set block [ord::get_db_block]
set exit_dbu [ord::microns_to_dbu $pad_exit_length]

# PAD CELLS AND BOND PADS
set pad_cells {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pad_cells $inst
  } elseif {[$master getType] eq "COVER" && [llength [$inst getITerms]] == 1} {
    lappend bond_pads $inst
  }
}
if {![llength $pad_cells]} { utl::error FLW 701 "no sg13g2_IOPad* cells in the block" }

# A bond pad belongs to a pad cell when it lies within the cell's span on the cell's outer side,
# either touching it as placed or already the exit length away. Returns {dx dy gap}.
proc pad_exit_side {pad bond} {
  set pad_box [$pad getBBox]
  set bond_box [$bond getBBox]
  lassign [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]] left bottom right top
  lassign [list [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]] x1 y1 x2 y2
  set along_x [expr {$x1 >= $left && $x2 <= $right}]
  set along_y [expr {$y1 >= $bottom && $y2 <= $top}]
  if {$along_x && $y2 <= $bottom} { return [list 0 -1 [expr {$bottom - $y2}]] }
  if {$along_x && $y1 >= $top} { return [list 0 1 [expr {$y1 - $top}]] }
  if {$along_y && $x2 <= $left} { return [list -1 0 [expr {$left - $x2}]] }
  if {$along_y && $x1 >= $right} { return [list 1 0 [expr {$x1 - $right}]] }
  return {}
}

set moved 0
set stubs 0
foreach pad $pad_cells {

  # BOND PAD OF THIS CELL
  set found {}
  foreach bond $bond_pads {
    set side [pad_exit_side $pad $bond]
    if {[llength $side] && [lindex $side 2] in [list 0 $exit_dbu]} { lappend found $bond $side }
  }
  if {[llength $found] != 2} {
    utl::error FLW 702 "[$pad getName]: [expr {[llength $found] / 2}] bond pads at its outer edge, 0 or $pad_exit_length um away"
  }
  lassign $found bond side
  lassign $side dx dy gap
  set iterm [lindex [$bond getITerms] 0]
  set net [$iterm getNet]
  if {$net eq "NULL"} { utl::error FLW 703 "[$bond getName] has no net on its pin" }

  # MOVE OUT BY THE EXIT LENGTH
  # The port's pin sits on the bond pad, so it moves with it.
  if {$gap == 0} {
    set bond_box [$bond getBBox]
    lassign [list [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]] left bottom right top
    set shift_x [expr {$dx * $exit_dbu}]
    set shift_y [expr {$dy * $exit_dbu}]
    set status [$bond getPlacementStatus]
    $bond setPlacementStatus PLACED
    lassign [$bond getLocation] x y
    $bond setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    $bond setPlacementStatus $status
    set die [$block getDieArea]
    set moved_box [$bond getBBox]
    if {[$moved_box xMin] < [$die xMin] || [$moved_box yMin] < [$die yMin] || [$moved_box xMax] > [$die xMax] \
          || [$moved_box yMax] > [$die yMax]} {
      utl::error FLW 704 "[$bond getName] leaves the die when moved out by $pad_exit_length um"
    }
    # A supply pin can hold the core ring's boxes too, and only the bond pad's box moves. Boxes
    # cannot be moved in place, so the pin is built again.
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        set inside 0
        foreach box [$bpin getBoxes] {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lassign $rect x1 y1 x2 y2
          if {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top} {
            set rect [list [expr {$x1 + $shift_x}] [expr {$y1 + $shift_y}] [expr {$x2 + $shift_x}] [expr {$y2 + $shift_y}]]
            incr inside
          }
          lappend boxes [$box getTechLayer] $rect
        }
        if {!$inside} { continue }
        set copy [odb::dbBPin_create $bterm]
        foreach {layer rect} $boxes { odb::dbBox_create $copy $layer {*}$rect }
        $copy setPlacementStatus [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
      }
    }
    incr moved
  }

  # STUB BETWEEN BOND PAD AND PAD CELL
  set pad_box [$pad getBBox]
  set pin_box [$iterm getBBox]
  if {$dy != 0} {
    set x1 [$pin_box xMin]
    set x2 [$pin_box xMax]
    set y1 [expr {$dy < 0 ? [$pad_box yMin] - $exit_dbu : [$pad_box yMax]}]
    set y2 [expr {$y1 + $exit_dbu}]
  } else {
    set y1 [$pin_box yMin]
    set y2 [$pin_box yMax]
    set x1 [expr {$dx < 0 ? [$pad_box xMin] - $exit_dbu : [$pad_box xMax]}]
    set x2 [expr {$x1 + $exit_dbu}]
  }
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && $layer ni $layers} { lappend layers $layer }
    }
  }
  set drawn {}
  if {$gap != 0} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] eq [list $x1 $y1 $x2 $y2]} {
          lappend drawn [$sbox getTechLayer]
        }
      }
    }
  }
  set swire {}
  foreach layer $layers {
    if {$layer in $drawn} { continue }
    if {$swire eq ""} { set swire [odb::dbSWire_create $net ROUTED] }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 IOWIRE
    incr stubs
  }
}

utl::info FLW 705 "Pad exits: [llength $pad_cells] pad cells, $moved bond pads moved out by $pad_exit_length um, $stubs stubs drawn"
