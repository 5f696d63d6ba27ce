# METAL5 STRAPS
# pdngen stops with PDN-0179 on Metal5 straps that run parallel to the
# rails with no layer between to join them, so they are drawn here instead.
# Each strap lies over a rail of its own net, where it meets the Metal1 to
# TopMetal1 via stacks that pdngen left under every TopMetal1 strap, and
# the rails of the other net stay a row away.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set core [$block getCoreArea]
set half_width [ord::microns_to_dbu 1.1]
set rows_between 8

set rails {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal1} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
      }
    }
  }
}
set rails [lsort -unique -integer -index 0 $rails]

set drawn 0
for {set index 2} {$index + 1 < [llength $rails] - 1} {incr index $rows_between} {
  foreach rail [lrange $rails $index [expr {$index + 1}]] {
    lassign $rail y name
    set swire [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_create $swire $metal5 [$core xMin] [expr {$y - $half_width}] \
      [$core xMax] [expr {$y + $half_width}] STRIPE
    incr drawn
  }
}
puts "metal5_straps.tcl: $drawn Metal5 straps over [llength $rails] rails"
