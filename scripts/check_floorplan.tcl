# Holds a placed database and its flow settings to the floorplan and scan
# targets of the specification. Run in openroad with CHECK_LEVEL, CHECK_ODB
# and CHECK_CONFIG set; exits 1 on any miss.
set level $::env(CHECK_LEVEL)
set config_file $::env(CHECK_CONFIG)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

# CHECK_SKIP names items that do not apply to the database at hand, each with its reason, as
# item=reason separated by semicolons. A skipped item is printed, never passed silently.
set skipped [dict create]
foreach entry [split [expr {[info exists ::env(CHECK_SKIP)] ? $::env(CHECK_SKIP) : ""}] ";"] {
  if {[string trim $entry] eq ""} continue
  if {![regexp {^\s*(\w+)=(.+)$} $entry -> item reason]} {
    error "check_floorplan: unparsed CHECK_SKIP entry '$entry'"
  }
  dict set skipped $item $reason
}

proc skip {item text} {
  global skipped
  if {![dict exists $skipped $item]} {
    return 0
  }
  puts "check_floorplan: not applied  $text ([dict get $skipped $item])"
  dict unset skipped $item
  return 1
}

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
# At the chip the ports are the bond pads on TopMetal2, so only a block's pins are held here.
set high_pins {}
foreach bterm [expr {$pin_side eq "pads" ? {} : [$block getBTerms]}] {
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
# At the chip, a lane counts by its own standard cells rather than its outline, read from the
# lane's database.
set lane_cells 0.0
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bf_lane"} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area - [um [$master getWidth]] * [um [$master getHeight]]}]
    incr lane_count
  }
}
if {$lane_count} {
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(CHECK_LANE_ODB)
  set lane_block [[$lane_db getChip] getBlock]
  set lane_dbu [$lane_block getDbUnitsPerMicron]
  foreach inst [$lane_block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match *fill* [$master getName]]} {
      set lane_cells [expr {$lane_cells + double([$master getWidth]) * [$master getHeight] / $lane_dbu / $lane_dbu}]
    }
  }
  set cell_area [expr {$cell_area + $lane_count * $lane_cells}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
set text [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2) within %s" \
  $utilization $cell_area $macro_area $core_area $utilization_range]
if {![skip utilization $text]} {
  report [expr {$utilization >= $low && $utilization <= $high}] $text
}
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

# PAD SIDES
# Each signal port's pad must be on the side that the board's pinout gives it.
if {$pin_side eq "pads"} {
  set sides {
    west  {adc_clk adc_a_data* adc_a_fsync}
    south {adc_b_data* adc_b_fsync test_mode scan_en}
    east  {out_clk out_data* out_line_start out_valid irq}
    north {core_clk rst_n spi_* ping_trig}
  }
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set want $side }
      }
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
    }
    if {$want eq "" || $pad eq ""} {
      lappend wrong "$name (no side or no pad)"
      continue
    }
    set box [$pad getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $centre_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $centre_y}]
    if {abs($dx) > abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
    if {$side ne $want} { lappend wrong "$name ($side)" }
    incr counted
  }
  report [expr {![llength $wrong]}] "every signal pad on its side of the pinout ($counted pads, [llength $wrong] wrong[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}])"

  # Supply pads, one of each kind on every side.
  set missing {}
  foreach side {west south east north} {
    foreach kind {vdd vss iovdd iovss} {
      if {[$block findInst u_pad_${kind}_$side.g_$kind.u_cell] eq "NULL"} { lappend missing u_pad_${kind}_$side }
    }
  }
  report [expr {![llength $missing]}] "a core and an I/O supply pad pair on every side ([llength $missing] missing)"
  set per_side [dict create west 0 south 0 east 0 north 0]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $centre_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $centre_y}]
    if {abs($dx) > abs($dy)} {
      dict incr per_side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      dict incr per_side [expr {$dy > 0 ? "north" : "south"}]
    }
  }
  set most [tcl::mathfunc::max {*}[dict values $per_side]]
  set total [tcl::mathop::+ {*}[dict values $per_side]]
  report [expr {$total == 64 && $most <= 19}] "64 pads, at most 19 a side ($per_side)"
}

# MACRO ORIENTATION
# SRAM pins face the channel or the logic that reads them, and the lanes' pins face west.
if {$level eq "simcoe_bf"} {
  set orients {
    {g_bank\\?\[[0145]\\?\][./]u_bank[./]u_sram[./]u_macro$} R0
    {g_bank\\?\[[2367]\\?\][./]u_bank[./]u_sram[./]u_macro$} MX
    {u_mf[./]u_history_[01][./]u_macro$} R0
    {u_mf[./]u_history_2[./]u_macro$} MX
    {u_ctrl[./]u_coef[./]u_macro$} MX
    {^u_lane_\d+$} R0
  }
  set checked 0
  set turned {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set want ""
    foreach {pattern orient} $orients {
      if {[regexp $pattern [$inst getName]]} { set want $orient }
    }
    incr checked
    if {$want ne [$inst getOrient]} { lappend turned "[$inst getName] [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend turned "[$inst getName] not fixed" }
  }
  report [expr {$checked == 12 + $lane_count && ![llength $turned]}] \
    "$checked macros fixed in their planned orientation ([llength $turned] wrong[expr {[llength $turned] ? ", first [lindex $turned 0]" : ""}])"
}

# MACRO SPACING
# SRAMs draw metal and NWell up to their edges, so no two macros may touch. Each pair stands at
# least the largest minimum spacing of the layers that either obstructs, and at least the kit's
# NWell spacing (NW.b1, read from the kit's rule table). No row of standard cells, which carry
# NWell over their width, starts within that NWell spacing of a macro.
if {$level eq "simcoe_bf"} {
  source [file join [file dirname [info script]] .. flow common kit_rules.tcl]
  set nwell_gap [ord::microns_to_dbu [kit_rule NW_b1]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set close {}
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set least $nwell_gap
      foreach inst [list $first $second] {
        foreach box [[$inst getMaster] getObstructions] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { set least [expr {max($least, [$layer getSpacing])}] }
        }
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set apart_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set apart_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {max($apart_x, $apart_y) < $least} { lappend close "[$first getName] and [$second getName]" }
    }
  }
  report [expr {![llength $close]}] \
    "macros apart by their layers' and the NWell spacing ([llength $close] too close[expr {[llength $close] ? ", first [lindex $close 0]" : ""}])"
  set near {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    foreach inst $macros {
      set m [$inst getBBox]
      if {[$r xMin] < [$m xMax] + $nwell_gap && [$r xMax] > [$m xMin] - $nwell_gap &&
          [$r yMin] < [$m yMax] + $nwell_gap && [$r yMax] > [$m yMin] - $nwell_gap} {
        lappend near "[$row getName] at [$inst getName]"
      }
    }
  }
  report [expr {![llength $near]}] \
    "rows clear of macros by the NWell spacing ([llength $near] too close[expr {[llength $near] ? ", first [lindex $near 0]" : ""}])"
}

# KEEP-OUTS
# No standard cell overlaps a macro, and the middle of each bank channel, kept for the bank
# write port's late logic, holds no cell.
if {$level eq "simcoe_bf"} {
  set macro_boxes {}
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
    if {[regexp {g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_sram[./]u_macro$} [$inst getName] -> index]} {
      dict set banks $index [$inst getBBox]
    }
  }
  set bands {}
  foreach {south north} {6 4 2 0} {
    set y1 [[dict get $banks $south] yMax]
    set y2 [[dict get $banks $north] yMin]
    set margin [expr {int(0.3 * ($y2 - $y1)) + [ord::microns_to_dbu 4.0]}]
    lappend bands [list [[dict get $banks $south] xMin] [expr {$y1 + $margin}] \
      [[dict get $banks [expr {$south + 1}]] xMax] [expr {$y2 - $margin}]]
  }
  set over_macro 0
  set in_channel 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        incr over_macro
      }
    }
    foreach band $bands {
      lassign $band x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr in_channel
      }
    }
  }
  report [expr {$over_macro == 0}] "no standard cell over a macro ($over_macro)"
  set text "bank channel middles kept free ($in_channel cells inside)"
  if {![skip channels $text]} {
    report [expr {$in_channel == 0}] $text
  }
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

# Buffers that repair puts on a chain net, and the delay cells of hold repair on a routed
# database, are passed through, breadth first.
proc passes {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "A" &&
    [regexp {^sg13g2_(buf|dlygate)\w*$} [[[$iterm getInst] getMaster] getName]]}]
}

proc next_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set buffers {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "scan_in" && [[[$iterm getInst] getMaster] getName] eq "bf_lane")} {
          return [$iterm getInst]
        }
        if {[passes $iterm]} {
          lappend buffers [[[$iterm getInst] findITerm X] getNet]
        }
        # A lane's scan_in is gated with scan_en.
        if {$pin eq "A" && [string match scan_in_gate_* [[$iterm getInst] getName]]} {
          lappend buffers [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set frontier $buffers
  }
  return ""
}

proc chain_net_end {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[passes $iterm]} {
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
    if {[[$inst getMaster] getName] eq "bf_lane"} {
      # A lane's own chain runs from scan_in to scan_out, and counts with its flop count.
      for {set index 0} {$index < $::lane_length} {incr index} {
        lappend members "[$inst getName]/$index"
      }
      set out [$inst findITerm scan_out]
    } else {
      lappend members [$inst getName]
      set out [$inst findITerm Q]
    }
    if {$out eq "NULL" || [$out getNet] eq "NULL"} break
    set net [$out getNet]
    if {[llength $members] > 100000} {
      error "check_floorplan: scan chain loop"
    }
  }
  return [list $members [chain_net_end $net] $net]
}

set flops [scan_flops $block]
set ::lane_length 0
if {$level eq "bf_lane"} {
  set starts [list [[$block findBTerm scan_in] getNet]]
  set ends [list scan_out]
} else {
  # Chain k enters at the adc_b_data[k] pad and leaves through scan_tail_mux_k to out_data[k].
  set ::lane_length [llength [scan_flops $lane_block]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bf_lane"} {
      for {set index 0} {$index < $::lane_length} {incr index} {
        lappend flops "[$inst getName]/$index"
      }
    }
  }
  set starts {}
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start ""
    foreach iterm [[[$block findBTerm "adc_b_data\[$chain\]"] getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set start [[[$iterm getInst] findITerm p2c] getNet]
      }
    }
    if {$start eq ""} { error "check_floorplan: adc_b_data\[$chain\] has no pad" }
    lappend starts $start
    lappend ends scan_tail_mux_$chain
  }
}
set on_chains {}
set lengths {}
foreach start $starts end $ends {
  lassign [follow_chain $block $start] members last_net raw_net
  lappend lengths [llength $members]
  set on_chains [concat $on_chains $members]
  set reaches 0
  foreach bterm [$last_net getBTerms] {
    if {[$bterm getName] eq $end} {
      set reaches 1
    }
  }
  # The chain's last net may also feed functional logic through buffers, so the mux input is
  # looked for on the net itself and behind its buffers.
  set frontier [list $raw_net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set buffered {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $end && [[$iterm getMTerm] getName] eq "A1"} {
          set reaches 1
        }
        if {[passes $iterm]} {
          lappend buffered [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set frontier $buffered
  }
  report $reaches "chain from [$start getName] ends at $end after [llength $members] flops"
}
report [expr {[llength [lsort -unique $on_chains]] == [llength $flops] && [llength $on_chains] == [llength $flops]}] \
  "$chains chain(s) hold all [llength $flops] scan flops once (lengths $lengths)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report [expr {$longest - $shortest <= 1}] "chains of equal length within one flop ($shortest to $longest)"

# No chain may end on the first stage of a synchronizer.
set bad_tails {}
foreach start $starts {
  lassign [follow_chain $block $start] members
  if {[string match */stage1* [lindex $members end]]} { lappend bad_tails [lindex $members end] }
}
report [expr {![llength $bad_tails]}] "no chain ends on a synchronizer's first stage ([llength $bad_tails])"

# SCAN ENABLE
# Every scan flop's SCE pin, lane scan_en pin and lane scan_in gate must hang on the
# test_mode-qualified enable, through buffers and delay cells only, so that scan_en alone never shifts a flop.
if {$level ne "bf_lane"} {
  set gate [$block findInst u_scan_enable/u_cell]
  set enable_nets [dict create]
  if {$gate ne "NULL"} {
    set frontier [list [[$gate findITerm X] getNet]]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        dict set enable_nets [$net getName] 1
        foreach iterm [$net getITerms] {
          if {[passes $iterm]} { lappend next [[[$iterm getInst] findITerm X] getNet] }
        }
      }
      set frontier $next
    }
  }
  set enable_pins 0
  set stray {}
  foreach inst [$block getInsts] {
    set pin ""
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { set pin SCE }
    if {[[$inst getMaster] getName] eq "bf_lane"} { set pin scan_en }
    if {[string match scan_in_gate_* [$inst getName]]} { set pin B }
    if {$pin eq ""} continue
    incr enable_pins
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} { lappend stray "[$inst getName]/$pin" }
  }
  report [expr {$gate ne "NULL" && ![llength $stray]}] \
    "every scan enable pin behind u_scan_enable ($enable_pins pins, [llength $stray] elsewhere[expr {[llength $stray] ? ", first [lindex $stray 0]" : ""}])"
}

if {[dict size $skipped]} {
  error "check_floorplan: CHECK_SKIP names no item [dict keys $skipped]"
}
if {$misses} {
  puts "check_floorplan: $level FAIL, $misses miss(es)"
  exit 1
}
puts "check_floorplan: $level PASS"
