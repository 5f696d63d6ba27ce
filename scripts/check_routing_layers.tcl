proc fail {message} {
  puts "check_routing_layers: FAIL $message"
  exit 1
}

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# DATABASE
set odb build/simcoe_bf/results/6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb $::env(CHECK_ODB)
}
if {![file isfile $odb]} {
  fail "missing $odb"
}
if {[catch {read_db $odb} message]} {
  fail "read_db $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer Metal5]
if {$top_layer eq "NULL"} {
  fail "the technology has no layer Metal5"
}
set top_level [$top_layer getRoutingLevel]

# PAD OUTLINES
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match sg13g2_IOPad* $master]} {
    lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[string match bondpad* $master]} {
    lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The pad exit stubs join each bond pad to its pad cell across a gap of a few microns, so the
# outline of a pad cell reaches over that gap to its bond pad.
set reach [ord::microns_to_dbu 10.0]
set pad_cells [llength $pads]
foreach bond $bond_pads {
  lassign $bond bond_left bond_bottom bond_right bond_top
  foreach pad [lrange $pads 0 end] {
    lassign $pad left bottom right top
    set gap_x [expr {max($left - $bond_right, $bond_left - $right)}]
    set gap_y [expr {max($bottom - $bond_top, $bond_bottom - $top)}]
    if {max($gap_x, $gap_y) <= $reach && min($gap_x, $gap_y) < 0} {
      lappend pads [list [expr {min($left, $bond_left)}] [expr {min($bottom, $bond_bottom)}] \
        [expr {max($right, $bond_right)}] [expr {max($top, $bond_top)}]]
    }
  }
}

proc on_pad {xmin ymin xmax ymax {outlines pads}} {
  foreach pad [set ::$outlines] {
    lassign $pad left bottom right top
    if {$xmin >= $left && $ymin >= $bottom && $xmax <= $right && $ymax <= $top} {
      return 1
    }
  }
  return 0
}

# A via is counted on its cut layer and judged by the routing layer above the cut, so TopVia1
# counts as above Metal5.
set counts [dict create]
set high {}
set high_on_pads 0

proc record {net kind layer level box} {
  dict incr ::counts $layer
  if {$level <= $::top_level} {
    return
  }
  lassign $box xmin ymin xmax ymax
  if {[on_pad $xmin $ymin $xmax $ymax]} {
    incr ::high_on_pads
    return
  }
  lappend ::high [list [$net getName] $kind $layer [um $xmin] [um $ymin] [um $xmax] [um $ymax]]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# SIGNAL WIRES
set nets 0
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set layer [$path_shape cget -layer]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getTopLayer]
          record $net via [[$layer getLowerLayer] getName] [$layer getRoutingLevel] [box_of $shape]
        } else {
          record $net wire [$layer getName] [$layer getRoutingLevel] [box_of $shape]
        }
      }
    }
  }

  # Special wires on a signal net are held to the same layers.
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getTopLayer]
        record $net via [[$layer getLowerLayer] getName] [$layer getRoutingLevel] [box_of $sbox]
      } else {
        set layer [$sbox getTechLayer]
        record $net wire [$layer getName] [$layer getRoutingLevel] [box_of $sbox]
      }
    }
  }
}

# PORT PINS
# The chip's ports are pins on the bond pads, which sit outside the pad cells against the die
# edge, so a port pin above Metal5 passes on a bond pad as well as inside a pad cell.
set port_pins 0
set ports_on_bond_pads 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      incr port_pins
      if {[$layer getRoutingLevel] > $top_level} {
        lassign [box_of $box] xmin ymin xmax ymax
        if {[on_pad $xmin $ymin $xmax $ymax]} {
          incr high_on_pads
        } elseif {[on_pad $xmin $ymin $xmax $ymax bond_pads]} {
          incr ports_on_bond_pads
        } else {
          lappend high [list [$bterm getName] port [$layer getName] [um $xmin] [um $ymin] [um $xmax] [um $ymax]]
        }
      }
    }
  }
}

# REPORT
set total 0
set listed 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set listed [expr {$listed || [$layer getRoutingLevel] == 1}]
  if {!$listed || [$layer getType] ni {ROUTING CUT}} continue
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  incr total $count
  puts [format "check_routing_layers: %-10s %9d signal shapes" $name $count]
}
puts "check_routing_layers: $odb, block [$block getName], $nets signal nets ($routed routed),\
  $pad_cells pad cells, [llength $bond_pads] bond pads"
puts "check_routing_layers: $high_on_pads signal shapes above Metal5 inside pad cells,\
  $ports_on_bond_pads of $port_pins port pin shapes above Metal5 on bond pads"
if {$routed == 0} {
  fail "no signal wire in $odb (not routed)"
}
if {[llength $high]} {
  foreach item [lrange $high 0 9] {
    lassign $item name kind layer xmin ymin xmax ymax
    puts "check_routing_layers: above Metal5: $name $kind $layer ($xmin $ymin) ($xmax $ymax)"
  }
  lassign [lindex $high 0] name kind layer
  set names [lsort -unique [lmap item $high {lindex $item 0}]]
  fail "signal shapes above Metal5 outside the pad cells: [llength $high] on [llength $names] net(s),\
    first $name ($kind on $layer)"
}
puts "check_routing_layers: PASS $total signal shapes, none above Metal5 outside the pad cells"
