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

# REGISTERS ON BRANCH NETS
# The tree builder hangs some registers straight on an upper net of its H-tree, which spans
# hundreds of microns. In route run 1, u_env.magnitude[16] and four more registers sat on
# clknet_4_1_0_env_clk_regs across 460 x 330 um, with 223 ps of clock slew at the typical
# corner against the 150 ps allowed. Registers on a net that also drives clock buffers get
# leaf buffers of their own, one for each group of up to eight within 60 um of each other.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} { set pin [get_pins -quiet $name] }
  return $pin
}
set reach [ord::microns_to_dbu 60.0]
set split 0
foreach net [$block getNets] {
  set driver ""
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr branches
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || !$branches || ![llength $registers]} continue
  set left $registers
  while {[llength $left]} {
    lassign [[[lindex $left 0] getInst] getLocation] x0 y0
    set group {}
    set rest {}
    foreach iterm $left {
      lassign [[$iterm getInst] getLocation] x y
      if {[llength $group] < 8 && abs($x - $x0) + abs($y - $y0) <= $reach} { lappend group $iterm } else { lappend rest $iterm }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap iterm $group { sta_pin $iterm }] \
      -location $centre -buffer_name "clkleaf_$split" -net_name "clkleaf_$split"
    incr split
    set left $rest
  }
}
utl::info FLW 605 "$split leaf buffers for registers on clock branch nets"

# OUT_CLK DIVIDER
# The divider's flops drive out_clk, so they count as port registers with the output
# registers, which sit behind a clock gate of their own. In route run 1 the tree put the
# divider on a leaf 1.4 ns after them (1.48 ns of port skew in shift, 1.2 allowed). The divider
# gets a buffer fed from that gate's clock input, and it and the divider's flops are placed
# beside the gate, so both groups sit one cell below the same net.
set db [ord::get_db]
set output_register ""
set divider {}
foreach inst [$block getInsts] {
  if {[string match u_env.out_valid_o* [$inst getName]]} { set output_register $inst }
  if {[regexp {^u_env\.phase\\?\[\d\\?\]} [$inst getName]]} { lappend divider $inst }
}
if {$output_register eq "" || ![llength $divider]} {
  utl::error FLW 606 "no output register ([string length $output_register]) or divider flops ([llength $divider]) in env_out"
}
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} { set input [$inst findITerm A] }
  if {$input eq "NULL"} { return "NULL" }
  return [$input getNet]
}
# The divider runs on the ungated clock, so its feed is the input of the first clock gate above
# the output registers, however deep the tree put it. Route run 4 looked only three cells up,
# missed the gate behind three levels of buffers and clocked the divider from the gated branch:
# equivalence failed on u_env.phase and out_clk stopped. Without any gate above, the divider
# joins the output registers' leaf buffer's input.
set driver [clock_driver [[$output_register findITerm CLK] getNet]]
if {$driver eq ""} { utl::error FLW 608 "no clock driver for [$output_register getName]" }
set feed [clock_input $driver]
set above $driver
while {$above ne ""} {
  if {[string match *lgcp* [[$above getMaster] getName]]} {
    set driver $above
    set feed [clock_input $above]
    break
  }
  set input [clock_input $above]
  if {$input eq "NULL"} break
  set above [clock_driver $input]
}
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] divider_clock_buffer]
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
[$buffer findITerm A] connect $feed
[$buffer findITerm X] connect $divider_net
lassign [$driver getLocation] gate_x gate_y
$buffer setLocation $gate_x $gate_y
$buffer setPlacementStatus PLACED
foreach flop $divider {
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect $divider_net
  $flop setLocation $gate_x $gate_y
}
utl::info FLW 607 "[llength $divider] divider flops on their own buffer from [$feed getName], beside [$driver getName]"
global_connect
detailed_placement
estimate_parasitics -placement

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
