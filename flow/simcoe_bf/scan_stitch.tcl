set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# PAD NETS
# Hooks are sourced inside a proc, so what the procs below share is global.
set ::scan_block $block
proc pad_net {port pin} {
  set bterm [$::scan_block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  utl::error FLW 401 "port $port has no pad cell"
}

# SCAN ENABLE
# The pad's net is read only through the test_mode gate, so every SCE pin and lane scan_in gate
# takes the gate's output.
set scan_enable_gate [$block findInst u_scan_enable/u_cell]
if {$scan_enable_gate eq "NULL"} {
  utl::error FLW 410 "no scan enable gate u_scan_enable/u_cell"
}
set scan_en [[$scan_enable_gate findITerm X] getNet]

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates and buffers to the test clock mux of its
# domain, or to the core_clk pad.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return core }
    set name [$driver getName]
    if {[string match u_clocks.u_adc_mux/* $name]} { return adc }
    if {[string match u_clocks.u_spi_mux/* $name]} { return spi }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} { return core }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return core }
    set net [$input getNet]
  }
  return core
}

# SCAN FLOPS AND SYNCHRONIZERS
# A synchronizer's first stage is followed at once by its second stage, so that the first
# stage feeds nothing else and no chain ends on it. Each pair is one unit of the chain order.
# The second stage is the flop of the same cell whose D is the first stage's Q, through any
# buffers that timing-driven placement has put on that net.
set flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  dict set flops [$inst getName] $inst
  if {[regexp {^(.*)/stage1\$} [$inst getName] -> prefix]} {
    lappend first_stages $prefix $inst
  }
}
set paired [dict create]
set pair_of [dict create]
foreach {prefix inst} $first_stages {
  set second ""
  set frontier [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 4 && $second eq ""} {incr depth} {
    set buffered {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string first "$prefix/" [$load getName]] == 0} {
          set second $load
        } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend buffered [[$load findITerm X] getNet]
        }
      }
    }
    set frontier $buffered
  }
  if {$second eq ""} { utl::error FLW 402 "synchronizer $prefix has no second stage" }
  dict set pair_of [$inst getName] $second
  dict set paired [$second getName] 1
}

set units {}
dict for {name inst} $flops {
  if {[dict exists $paired $name]} continue
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $pair_of $name]} { lappend members [dict get $pair_of $name] }
  lappend units [list $members $x $y [clock_domain $inst]]
}

# LOCATION ORDER
# One snake over the core in horizontal bands about 30 um high, eastward in even bands and
# westward in odd ones, from the south edge to the north edge.
set bands [expr {max(2, round([ord::dbu_to_microns [$core dy]] / 30.0))}]
set band_height [expr {double([$core dy]) / $bands}]
set by_band [dict create]
foreach unit $units {
  set band [expr {min($bands - 1, max(0, int(([lindex $unit 2] - [$core yMin]) / $band_height)))}]
  dict lappend by_band $band $unit
}
set order {}
for {set band 0} {$band < $bands} {incr band} {
  if {![dict exists $by_band $band]} continue
  set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
  set order [concat $order [lsort -integer $direction -index 1 [dict get $by_band $band]]]
}

# LANE CHAINS
# Every lane flop is on its own chain, so the lane's share of a chain is its flop count, read
# from the lane's netlist.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bf_lane"} { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $lanes]
set handle [open $::env(LANE_NETLIST)]
set lane_length [regexp -all -line {^\s*sg13g2_s?df\S*\s} [read $handle]]
close $handle
if {$lane_length == 0} { utl::error FLW 403 "no flops in $::env(LANE_NETLIST)" }

# CHAIN LENGTHS
# Chain 0 starts in the south band and takes no lane. Chains 1 to 3 take the lanes from the
# south up, which lie beside their stretch of the snake. The total is shared out as evenly as
# it divides, so chains differ by one flop at most.
set chains 4
set top_count [dict size $flops]
set total [expr {$top_count + [llength $lanes] * $lane_length}]
set targets {}
set lane_of [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set lane_index [expr {$chain - ($chains - [llength $lanes])}]
  if {$lane_index >= 0} {
    dict set lane_of $chain [lindex $lanes $lane_index]
    incr length -$lane_length
  }
  lappend targets $length
}

# CUTTING THE ORDER
# A synchronizer pair that would overrun a chain by one flop goes to the start of the next.
set pieces {}
set rest $order
foreach target $targets {
  set piece {}
  set count 0
  set deferred {}
  set remaining {}
  foreach unit $rest {
    set size [llength [lindex $unit 0]]
    if {$count + $size <= $target && $count < $target} {
      lappend piece $unit
      incr count $size
    } else {
      lappend remaining $unit
    }
  }
  if {$count != $target} { utl::error FLW 404 "chain of $count flops against $target" }
  lappend pieces $piece
  set rest $remaining
}
if {[llength $rest]} { utl::error FLW 405 "[llength $rest] units left over" }

# CHAIN ENDS
# Each chain starts on an adc_clk flop, which takes the adc_b_data pad as an ADC input, and
# ends on a core_clk flop, whose path to the output pad is the output bus's. The nearest
# suitable flop is swapped into place.
for {set chain 0} {$chain < $chains} {incr chain} {
  set piece [lindex $pieces $chain]
  set position 0
  while {[llength [lindex $piece $position 0]] != 1} { incr position }
  set single [lindex $piece $position]
  lset pieces $chain [linsert [lreplace $piece $position $position] 0 $single]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [pad_net "adc_b_data\[$chain\]" p2c]
  set pad_x 0
  set pad_y 0
  foreach iterm [$pad getITerms] {
    if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] pad_x pad_y }
  }
  set best ""
  set best_distance 0
  for {set index 0} {$index < $chains} {incr index} {
    set piece [lindex $pieces $index]
    for {set position 1} {$position < [llength $piece] - 1} {incr position} {
      set unit [lindex $piece $position]
      if {[lindex $unit 3] ne "adc" || [llength [lindex $unit 0]] != 1} continue
      set distance [expr {abs([lindex $unit 1] - $pad_x) + abs([lindex $unit 2] - $pad_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $position]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { utl::error FLW 406 "no adc_clk flop left to start chain $chain" }
  lassign $best index position
  set head [lindex $pieces $index $position]
  set first [lindex $pieces $chain 0]
  lset pieces $index $position $first
  lset pieces $chain 0 $head
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set piece [lindex $pieces $chain]
  set last [expr {[llength $piece] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    set unit [lindex $piece $position]
    if {[lindex $unit 3] eq "core" && [llength [lindex $unit 0]] == 1} break
  }
  if {$position == 0} { utl::error FLW 407 "no core_clk flop to end chain $chain" }
  set tail [lindex $piece $position]
  lset piece $position [lindex $piece $last]
  lset piece $last $tail
  lset pieces $chain $piece
}

# OUTPUT MUXES
# A mux, scan_tail_mux_<k>, goes in front of each out_data[k] pad. Its data input keeps the
# synthesized output logic, which already forces the bit low in test mode, and its test input
# takes the chain's end.
set mux_master [$db findMaster sg13g2_mux2_1]
set test_mode [pad_net test_mode p2c]
set muxes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad_input [pad_net "out_data\[$chain\]" c2p]
  set pad_pin ""
  foreach iterm [$pad_input getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad_pin $iterm }
  }
  if {$pad_pin eq ""} { utl::error FLW 408 "out_data\[$chain\] has no pad input" }
  set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
  $pad_pin disconnect
  $pad_pin connect $tail_net
  set mux [odb::dbInst_create $block $mux_master "scan_tail_mux_$chain"]
  [$mux findITerm A0] connect $pad_input
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $tail_net
  lassign [[$pad_pin getInst] getLocation] x y
  set core_box [$block getCoreArea]
  set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [$mux_master getWidth])}]
  set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - [$mux_master getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  lappend muxes $mux
}

# STITCHING
set summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [pad_net "adc_b_data\[$chain\]" p2c]
  set piece [lindex $pieces $chain]
  set splice -1
  if {[dict exists $lane_of $chain]} {
    # The lane's chain goes in after the flop nearest its scan_in pin, short of the tail.
    set lane [dict get $lane_of $chain]
    set pin_x 0
    set pin_y 0
    foreach box [[[$lane getMaster] findMTerm scan_in] getMPins] {
      set shape [lindex [$box getGeometry] 0]
      lassign [$lane getLocation] lane_x lane_y
      set pin_x [expr {$lane_x + [$shape xMin]}]
      set pin_y [expr {$lane_y + [$shape yMin]}]
    }
    set best_distance 0
    for {set position 0} {$position < [llength $piece] - 1} {incr position} {
      set unit [lindex $piece $position]
      set distance [expr {abs([lindex $unit 1] - $pin_x) + abs([lindex $unit 2] - $pin_y)}]
      if {$splice < 0 || $distance < $best_distance} {
        set splice $position
        set best_distance $distance
      }
    }
  }
  set length 0
  for {set position 0} {$position < [llength $piece]} {incr position} {
    foreach inst [lindex $piece $position 0] {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_en
      set previous [[$inst findITerm Q] getNet]
      incr length
    }
    if {$position == $splice} {
      # The RTL ties the lane's scan_in low and leaves its scan_out open. The chain enters
      # through an AND with scan_en, so the pin stays low in functional mode as in the RTL.
      set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_in_gate_[$lane getName]"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_en
      set gated [odb::dbNet_create $block "[$lane getName]_scan_in"]
      [$gate findITerm X] connect $gated
      $gate setLocation [expr {$lane_x - [ord::microns_to_dbu 5.0]}] $pin_y
      $gate setPlacementStatus PLACED
      set scan_in [$lane findITerm scan_in]
      $scan_in disconnect
      $scan_in connect $gated
      set scan_out [$lane findITerm scan_out]
      set previous [$scan_out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$lane getName]_scan_out"]
        $scan_out connect $previous
      }
      incr length $lane_length
    }
  }
  [[lindex $muxes $chain] findITerm A1] connect $previous
  lappend summary "chain $chain: [expr {$length}] flops[expr {$splice >= 0 ? " with [[dict get $lane_of $chain] getName]" : ""}]"
}
global_connect

utl::info FLW 409 "scan chains from adc_b_data\[3:0\] to scan_tail_mux_0..3, [join $summary {, }]"
