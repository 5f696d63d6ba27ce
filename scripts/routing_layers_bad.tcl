read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set layer [[$block getTech] findLayer TopMetal1]
set core [$block getCoreArea]

# CORE NET
# The first signal net, by name, whose first wire segment lies inside the core.
proc first_segment {wire} {
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return ""
}

set chosen ""
set margin [ord::microns_to_dbu 50]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set segment [first_segment [$net getWire]]
  if {$segment eq ""} continue
  lassign $segment xmin ymin xmax ymax
  if {$xmin > [$core xMin] + $margin && $xmax < [$core xMax] - $margin
      && $ymin > [$core yMin] + $margin && $ymax < [$core yMax] - $margin} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  puts "routing_layers_bad: no routed signal net inside the core"
  exit 1
}

# TOPMETAL1 SEGMENT
set x [expr {($xmin + $xmax) / 2}]
set y [expr {($ymin + $ymax) / 2}]
set length [ord::microns_to_dbu 20]
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $length}] $y
$encoder end
puts "routing_layers_bad: [$chosen getName] has a TopMetal1 segment from\
  ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y]) 20 um east"
write_db $::env(CHECK_BAD_ODB)
