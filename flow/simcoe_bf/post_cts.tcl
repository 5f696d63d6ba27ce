# LANE CLOCK NETS
# A lane's clock pin is the only sink of its root gate, so the tree builder skips the net
# (CTS-0041), and the gate's weak output drove the whole wire: 1.6 ns of slew at the lane pin
# and 2.1 ns from there to addr_issue. Buffers are put along the wire instead, one every
# 350 um at most, the first beside the gate. The wire runs down the north corridor, east
# above the bank tower and down the crossbar hub, so no buffer falls on an SRAM.
set block [ord::get_db_block]
set tower_top 0
set tower_east 0
set second_row [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {g_bank\\?\[\d+\\?\][./]u_bank[./]u_sram[./]u_macro$} $name]} {
    set tower_top [expr {max($tower_top, [$box yMax])}]
    set tower_east [expr {max($tower_east, [$box xMax])}]
  } elseif {[regexp {u_mf[./]u_history_2[./]u_macro$} $name]} {
    set second_row [$box yMin]
  }
}
set turn_y [expr {($tower_top + $second_row) / 2}]
set step [ord::microns_to_dbu 350.0]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "bf_lane"} continue
  set pin [$lane findITerm core_clk]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} { set gate [$iterm getInst] }
  }
  set gate_x [[$gate getBBox] xMin]
  set gate_y [[$gate getBBox] yMin]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set hub_x [expr {($tower_east + [[$lane getBBox] xMin]) / 2}]
  set corners [list $gate_x $gate_y $gate_x $turn_y $hub_x $turn_y $hub_x $pin_y $pin_x $pin_y]
  set length [expr {abs($gate_y - $turn_y) + abs($hub_x - $gate_x) + abs($turn_y - $pin_y) + abs($pin_x - $hub_x)}]
  set count [expr {($length + $step - 1) / $step}]
  # insert_buffer puts each new buffer in front of the lane pin, so they go in from the gate out.
  for {set index 0} {$index < $count} {incr index} {
    set left [expr {$length * $index / $count}]
    set point ""
    for {set corner 0} {$corner < 4} {incr corner} {
      lassign [lrange $corners [expr {2 * $corner}] [expr {2 * $corner + 3}]] x1 y1 x2 y2
      set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$left <= $span} {
        set fraction [expr {$span ? double($left) / $span : 0.0}]
        set point [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
        break
      }
      set left [expr {$left - $span}]
    }
    set location [lmap value $point { ord::dbu_to_microns [expr {round($value)}] }]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location $location \
      -buffer_name "[$lane getName]_clock_$index" -net_name "[$lane getName]_clock_$index"
  }
  utl::info FLW 602 "[$lane getName]: $count clock buffers along [ord::dbu_to_microns $length] um"
}

# PORT BUDGETS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which is known only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SIMCOE_BF_SDC)
estimate_parasitics -placement

# LANE CLOCK LATENCY
# A lane launches its address issue into the bank address registers, on the free branch, and
# captures its operand from the bank read registers, on the sequencer branch about 2.4 ns later
# (runs/simcoe_bf_route_3.rst). Each lane's clock is delayed until the worst slacks of the two
# stages differ by less than one step, one delay cell of about 0.6 ns at the slow corner at a
# time, right behind the lane's root gate.
set delay_cell sg13g2_dlygate4sd3_1
set delay_step 0.6
proc root_gate {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "bf_lane"} continue
  set name [$lane getName]
  set gate [root_gate [[$lane findITerm core_clk] getNet]]
  if {$gate eq ""} { utl::error FLW 604 "$name: no root gate found on its clock net" }
  for {set added 0} {$added < 3} {incr added} {
    set issue [get_property [lindex [find_timing_paths -through [get_pins $name/addr_issue*] -path_delay max] 0] slack]
    set operand [get_property [lindex [find_timing_paths -to [get_pins $name/operand*] -path_delay max] 0] slack]
    utl::info FLW 603 [format "%s: issue slack %.3f ns, operand slack %.3f ns, %d delay cells" $name $issue $operand $added]
    if {$issue - $operand < $delay_step} break
    insert_buffer -buffer_cell $delay_cell -net [[[$gate findITerm GCLK] getNet] getName] \
      -location [lmap value [$gate getLocation] { ord::dbu_to_microns $value }] \
      -buffer_name "${name}_clock_delay_$added" -net_name "${name}_clock_delay_$added"
    estimate_parasitics -placement
  }
}
repair_timing_helper

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells in series on one net and still miss the
# path, as it did on u_env.magnitude (42 cells, 4.5 ns). Chains of six or more are removed, and
# the paths are repaired again without new buffers.
set block [ord::get_db_block]
set ::rebuffers [dict create]
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} { dict set ::rebuffers [$inst getName] $inst }
}
proc next_rebuffer {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [dict exists $::rebuffers [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}
set followers [dict create]
dict for {name inst} $::rebuffers {
  set next [next_rebuffer $inst]
  if {$next ne ""} { dict set followers [$next getName] 1 }
}
set removed {}
dict for {name inst} $::rebuffers {
  if {[dict exists $followers $name]} continue
  set chain [list $name]
  for {set next [next_rebuffer $inst]} {$next ne ""} {set next [next_rebuffer $next]} {
    lappend chain [$next getName]
  }
  if {[llength $chain] >= 6} { set removed [concat $removed $chain] }
}
utl::info FLW 601 "[llength $removed] cells in rebuffer chains of six or more"
if {[llength $removed]} {
  remove_buffers {*}$removed
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}
detailed_placement
