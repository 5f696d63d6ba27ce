# Holds a placed database and its flow settings to the floorplan and scan
# targets of the specification. Run in openroad with CHECK_LEVEL, CHECK_ODB
# and CHECK_CONFIG set; exits 1 on any miss.
set level $::env(CHECK_LEVEL)
set config_file $::env(CHECK_CONFIG)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

proc report {ok text} {
  global misses
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: MISS  $text"
    incr misses
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# FLOW SETTINGS
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  global settings config_file
  if {![dict exists $settings $name]} {
    error "check_floorplan: $config_file does not set $name"
  }
  return [dict get $settings $name]
}

# LIMITS BY LEVEL
switch $level {
  bf_lane {
    set top_layer Metal4
    set pin_side west
    set utilization_range {0.45 0.65}
    set chains 1
  }
  simcoe_bf {
    set top_layer Metal5
    set pin_side pads
    set utilization_range {0.45 0.60}
    set chains 4
  }
  default {
    error "check_floorplan: unknown level $level"
  }
}

# ROUTING LAYERS
set max_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
report [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $top_level}] \
  "MAX_ROUTING_LAYER $max_layer is at or below $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report [expr {![llength $high_pins]}] "signal pins at or below $top_layer ([llength $high_pins] above)"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
report [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2) within %s" \
    $utilization $cell_area $macro_area $core_area $utilization_range]
report [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# SUPPLIES
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report [expr {![llength $loose]}] "every supply pin on a supply net ([llength $loose] loose[expr {[llength $loose] ? ", first [lindex $loose 0]" : ""}])"

# PIN SIDES
if {$pin_side eq "west"} {
  set die [$block getDieArea]
  set off_side {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMin] != [$die xMin]} {
        lappend off_side [$bterm getName]
      }
    }
  }
  report [expr {![llength $off_side]}] "every signal pin on the west edge ([llength $off_side] elsewhere[expr {[llength $off_side] ? ", first [lindex $off_side 0]" : ""}])"
}

# SCAN CHAINS
# A chain is followed from each scan input through the flops' SCD and Q pins
# until it reaches a port; every scan flop must be on exactly one chain.
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}

# Buffers that repair put on a chain net are passed through, breadth first.
proc next_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set buffers {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [$iterm getInst]
        }
        if {$pin eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set frontier $buffers
  }
  return ""
}

proc chain_net_end {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return $net
    }
    set net [[$buffer findITerm X] getNet]
  }
  return $net
}

proc follow_chain {block start_net} {
  set members {}
  set net $start_net
  while {1} {
    set inst [next_flop $net]
    if {$inst eq ""} break
    lappend members [$inst getName]
    set out [$inst findITerm Q]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} break
    set net [$out getNet]
    if {[llength $members] > 100000} {
      error "check_floorplan: scan chain loop"
    }
  }
  return [list $members [chain_net_end $net]]
}

set flops [scan_flops $block]
if {$level eq "bf_lane"} {
  set starts [list [[$block findBTerm scan_in] getNet]]
  set ends [list scan_out]
} else {
  set starts {}
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend starts [lindex [dict get $::chain_inputs $chain] 0]
    lappend ends [lindex [dict get $::chain_inputs $chain] 1]
  }
}
set on_chains {}
set lengths {}
foreach start $starts end $ends {
  lassign [follow_chain $block $start] members last_net
  lappend lengths [llength $members]
  set on_chains [concat $on_chains $members]
  set reaches 0
  foreach bterm [$last_net getBTerms] {
    if {[$bterm getName] eq $end} {
      set reaches 1
    }
  }
  foreach iterm [$last_net getITerms] {
    if {[string match "*$end*" [[$iterm getInst] getName]]} {
      set reaches 1
    }
  }
  report $reaches "chain from [$start getName] ends at $end after [llength $members] flops"
}
report [expr {[llength [lsort -unique $on_chains]] == [llength $flops] && [llength $on_chains] == [llength $flops]}] \
  "$chains chain(s) hold all [llength $flops] scan flops once (lengths $lengths)"

if {$misses} {
  puts "check_floorplan: $level FAIL, $misses miss(es)"
  exit 1
}
puts "check_floorplan: $level PASS"
