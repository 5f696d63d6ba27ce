# METAL5 STRAPS OVER THE ROWS
# pdngen stops with PDN-0178 and PDN-0179 where Metal5 straps run parallel to the rails with no
# layer between to join them, so the straps are drawn here after it. Each strap lies over a rail
# of its own net, where the Metal1 to TopMetal1 via stacks under the TopMetal1 straps join it,
# and the rails of the other net stay a row away. A strap keeps clear of every macro, whose own
# Metal5 grid or shapes reach past its outline, and a piece that meets no via stack of its net
# is left out.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set core [$block getCoreArea]
set half_width [ord::microns_to_dbu 0.8]
set clearance [ord::microns_to_dbu 4.0]
set minimum_length [ord::microns_to_dbu 10.0]
set rows_between 16

# RAILS AND STACKS
# Rails are grouped by height, since macros cut a row into pieces.
set rails [dict create]
set stacks [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal4" && [[$via getTopLayer] getName] eq "Metal5"} {
          dict lappend stacks $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[$box getTechLayer] eq $metal1} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend rails $y [list $name [expr {max([$box xMin], [$core xMin])}] [expr {min([$box xMax], [$core xMax])}]]
      }
    }
  }
}
set heights [lsort -integer [dict keys $rails]]

# MACRO KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc cut_pieces {pieces y keepouts half_width} {
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$y + $half_width <= $bottom || $y - $half_width >= $top} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece start end
      if {$end <= $left || $start >= $right} {
        lappend kept $piece
        continue
      }
      if {$start < $left} { lappend kept [list $start $left] }
      if {$end > $right} { lappend kept [list $right $end] }
    }
    set pieces $kept
  }
  return $pieces
}

proc joined {stacks start end y half_width} {
  set count 0
  foreach stack $stacks {
    lassign $stack x stack_y
    if {$x > $start && $x < $end && abs($stack_y - $y) < $half_width} { incr count }
  }
  return $count
}

# DRAWING
set drawn 0
set left_out 0
set joins 0
for {set index 2} {$index + 1 < [llength $heights] - 1} {incr index $rows_between} {
  foreach y [lrange $heights $index [expr {$index + 1}]] {
    foreach rail [dict get $rails $y] {
      lassign $rail name start end
      set swire [lindex [[$block findNet $name] getSWires] 0]
      foreach piece [cut_pieces [list [list $start $end]] $y $keepouts $half_width] {
        lassign $piece piece_start piece_end
        set count [joined [dict get $stacks $name] $piece_start $piece_end $y $half_width]
        if {$piece_end - $piece_start < $minimum_length || $count == 0} {
          incr left_out
          continue
        }
        odb::dbSBox_create $swire $metal5 $piece_start [expr {$y - $half_width}] \
          $piece_end [expr {$y + $half_width}] STRIPE
        incr drawn
        incr joins $count
      }
    }
  }
}
puts "metal5_straps.tcl: $drawn Metal5 straps over [llength $heights] rail heights, $joins via stacks, $left_out pieces left out"
if {$drawn == 0} {
  utl::error FLW 411 "no Metal5 strap drawn over the rows"
}
