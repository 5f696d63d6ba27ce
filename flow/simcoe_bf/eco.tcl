source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# ROUNDS
# A round starts from the flow's route or from the round before, and new cells take the round's
# own prefix, since the names of the round before are taken.
set ::from $::env(SIMCOE_BF_ECO_FROM)
set ::to $::env(SIMCOE_BF_ECO_TO)
set ::cell_prefix $::env(SIMCOE_BF_ECO_PREFIX)
read_db $::env(RESULTS_DIR)/$::from.odb
set ::clock_tree_built 1
read_sdc $::env(SIMCOE_BF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $::env(OBJECTS_DIR)/eco
set ::step_start [clock seconds]

proc step_done {name} {
  set now [clock seconds]
  utl::info FLW 701 "eco step $name: [expr {$now - $::step_start}] s"
  set ::step_start $now
}

# PARASITICS
# The kit's nominal rules are scaled by the spread of its other rule sets (max RC at slow, min
# RC at fast), as the lane's abstract and sign-off extract.
proc extract_corners {stem} {
  set spef $::env(OBJECTS_DIR)/eco/$stem
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef.spef
  set file [open $spef.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open ${spef}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
}

proc read_corners {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco/${stem}_$corner.spef
  }
}

# MODES
# Mode flow is what the flow repairs, func and shift are sign-off's. clear_sta drops the
# constraints and the parasitics, and keeps the netlist and the Liberty.
proc load_mode {mode} {
  sta::clear_sta
  if {$mode eq "shift"} {
    read_sdc $::env(SIMCOE_BF_SHIFT_SDC)
  } else {
    set ::env(SIMCOE_BF_MODE) $mode
    read_sdc $::env(SIMCOE_BF_SDC)
    set ::env(SIMCOE_BF_MODE) flow
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

proc count_ends {scene} {
  llength [find_timing_paths -path_delay max -scenes $scene -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]
}

# With both corners in one session, out_clk takes the slow corner's latency up to its divider at
# the fast corner too, and mode func then reads the output bus up to 2.7 ns short of hold.
# Sign-off times each corner alone, so the hold figures of mode func leave the output ports out.
proc hold_figures {mode} {
  set worst ""
  set ends 0
  foreach path [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1] {
    if {$mode eq "func" && [[get_property $path endpoint] is_top_level_port]} continue
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst [format %.3f $slack]
    }
    if {$slack < 0.0} {
      incr ends
    }
  }
  list $worst $ends
}

# Pins over slew or capacitance count without the output pads' pad pins, whose 10 pF board
# load sign-off holds to the pads' delay tables instead.
proc report_mode {when mode stem} {
  load_mode $mode
  read_corners $stem
  set prefix $::env(REPORTS_DIR)/${::to}_${when}_$mode
  set slow [sta::find_scene slow]
  dict set ::figures $when $mode setup [format %.3f [expr {[sta::worst_slack_scene $slow max] * 1e9}]]
  dict set ::figures $when $mode tns [format %.2f [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
  dict set ::figures $when $mode setup_ends [count_ends slow]
  lassign [hold_figures $mode] hold hold_ends
  dict set ::figures $when $mode hold $hold
  dict set ::figures $when $mode hold_ends $hold_ends
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {cap slew fanout} -digits 3 \
    > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {cap slew fanout} -digits 3 \
    > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators -scenes slow > ${prefix}_electrical.rpt
  set file [open ${prefix}_electrical.rpt]
  set section ""
  set count [dict create slew 0 cap 0]
  foreach line [split [read $file] "\n"] {
    if {[string match "max slew*" $line]} {
      set section slew
    } elseif {[string match "max capacitance*" $line]} {
      set section cap
    } elseif {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && ![string match */pad $pin]} {
      dict incr count $section
    }
  }
  close $file
  dict set ::figures $when $mode slew [dict get $count slew]
  dict set ::figures $when $mode cap [dict get $count cap]
  utl::info FLW 702 "eco $when, mode $mode: [dict get $::figures $when $mode]"
}

# HOLD LEFTOVERS
# repair_timing -hold can stop with endpoints still short (RSZ-0064). Each gets a delay cell
# in front of its pin, unless the cell would cost the pin its setup.
set ::hold_cells 0
proc mend_hold {} {
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 1.0} {
      utl::warn FLW 703 "hold at [get_full_name $pin] left at [get_property $path slack] ns, too little setup slack"
      continue
    }
    # insert_buffer crashes in the legalizer unless it has run once in the session.
    if {$::hold_cells == 0} {
      detailed_placement
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -buffer_name ${::cell_prefix}_hold_$::hold_cells -net_name ${::cell_prefix}_hold_net_$::hold_cells
    incr ::hold_cells
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# BEFORE
# Extraction rewrites the routed wires, and the detailed router then reads their ends at SRAM
# and lane pins back as non-orthogonal wires. In ECO run 7's first try each of three routes
# stopped on about 50 new such nets. The start is extracted in a session of its own, and this
# one reads its SPEF.
define_process_corner -ext_model_index 0 X
if {$::env(SIMCOE_BF_ECO_STEP) eq "extract"} {
  extract_corners $::from
  exit
}
set ::figures [dict create]
foreach mode {shift func flow} {
  report_mode before $mode $::from
}
step_done "extraction and timing before"

# FILL CELLS
# remove_fillers would take the decap cells too, since the kit's LEF makes them spacers.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
utl::info FLW 704 "$fill_count fill cells removed"

# STATE BEFORE REPAIR
proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}
set diodes [count_diodes]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# PORT NETS
# A buffer between a pad cell and its port would leave the port without its pad.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [signal_net $net]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

# CLOCK EDITS
# A round that edits clock nets reads them from their placement estimates, so it cannot see
# the hold of the registers behind them, and the next round's late-register rule moved the same
# twin again in ECO run 13 (three rounds ended at -0.180 ns of hold in shift and -0.109 ns in
# func behind it). The last round therefore leaves the clock nets as routed and repairs against
# their extracted delays.
set ::clock_edits [expr {![info exists ::env(SIMCOE_BF_ECO_CLOCK_EDITS)] || $::env(SIMCOE_BF_ECO_CLOCK_EDITS)}]
set clock_cells [expr {$::clock_edits ? [$block getInsts] : {}}]
set clock_nets [expr {$::clock_edits ? [$block getNets] : {}}]
utl::info FLW 717 "clock edits [expr {$::clock_edits ? "on" : "off"}]"

# CLOCK DRIVERS
# The sequencer's and env_out's root gates (sg13g2_slgcp_1) sit with bf_clocks at the top of the
# core and drive their branch's first buffer across it. In route run 3 their outputs had 1.17 and
# 1.56 ns of slew and took 1.3 and 1.6 ns with the next buffer, which put env_out's port
# registers 0.72 ns after the mean clock arrival and cost the crossbar stage of the lane-bank
# loop about 0.9 ns, while the SRAM read stage into the sequencer branch kept 1.95 ns of slack.
# SRAM clock pins at the end of a long leaf wire (bank 3: 0.87 ns of slew, 0.99 ns of hold time)
# are treated alike. Each gets a buf_16 of its own beside it.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

# pin_center gives twice a pin's center, in database units.
proc pin_center {iterm axis} {
  set box [$iterm getBBox]
  expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}
}

set ::edited_nets {}
proc add_clock_driver {cell net place loads {kind clock}} {
  set x 0
  set y 0
  foreach iterm $place {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $place]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  set name [$net getName]
  set count [incr ::${kind}_drivers]
  insert_buffer -buffer_cell $cell -net $name -load_pins [lmap load $loads { sta_pin $load }] \
    -location $location -buffer_name ${::cell_prefix}_${kind}_driver_[expr {$count - 1}] \
    -net_name ${::cell_prefix}_${kind}_driver_net_[expr {$count - 1}]
  utl::info FLW 708 "${::cell_prefix}_${kind}_driver_[expr {$count - 1}] ($cell) on $name for [llength $loads] loads"
  if {$name ni $::edited_nets} {
    lappend ::edited_nets $name
  }
}
set ::clock_drivers 0

foreach inst $clock_cells {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![regexp {u_(seq|env)_gate} [$inst getName]]} continue
  set output [$inst findITerm GCLK]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  # A second round finds the first round's driver alone on the gate.
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq "sg13g2_buf_16"} continue
  add_clock_driver sg13g2_buf_16 [$output getNet] [list $output] $loads
}

foreach inst $clock_cells {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm A_CLK]
  set slew [get_property [sta_pin $clock] slew_max_rise]
  if {$slew > 0.3} {
    add_clock_driver sg13g2_buf_16 [$clock getNet] [list $clock] [list $clock]
  }
}

# CLOCK TWINS
# A twin is a copy of a clock buffer on the same input net, which takes some of its loads and
# stands among them. Its loads keep their depth in the tree, so no register moves a level.
set ::twins 0
proc add_clock_twin {buffer loads} {
  set block [ord::get_db_block]
  set master [$buffer getMaster]
  set net [[$buffer findITerm X] getNet]
  set input [[$buffer findITerm A] getNet]
  set name ${::cell_prefix}_clock_twin_$::twins
  set twin [odb::dbInst_create $block $master $name]
  set twin_net [odb::dbNet_create $block ${::cell_prefix}_clock_twin_net_$::twins]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $twin_net
  foreach load $loads {
    $load disconnect
    $load connect $twin_net
  }
  # pin_center gives twice the pin's center, so the middle of the loads is a quarter of the sum.
  set xs [lmap load $loads { pin_center $load x }]
  set ys [lmap load $loads { pin_center $load y }]
  set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 4.0)}]
  set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 4.0)}]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  foreach edited [list [$net getName] [$input getName]] {
    if {$edited ni $::edited_nets} {
      lappend ::edited_nets $edited
    }
  }
  utl::info FLW 714 "$name ([$master getName]) beside [$buffer getName] for [llength $loads] loads"
  incr ::twins
}

# A moved buffer stands in the middle of the loads that it keeps; detailed placement legalizes
# it, since the cell no longer matches its start and is left unlocked. Its input and output
# nets are read from their estimates and routed again.
proc move_clock_buffer {buffer loads} {
  set xs [lmap load $loads { pin_center $load x }]
  set ys [lmap load $loads { pin_center $load y }]
  set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 4.0)}]
  set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 4.0)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach edited [list [[$buffer findITerm X] getNet] [[$buffer findITerm A] getNet]] {
    if {[$edited getName] ni $::edited_nets} {
      lappend ::edited_nets [$edited getName]
    }
  }
  utl::info FLW 716 "[$buffer getName] moved among [llength $loads] late loads"
}

# LATE REGISTERS
# Registers at the end of a long leaf wire broke the clock slew limit (150 ps at the typical
# corner, 190 ps on u_lane_seq.mf_slot in route run 3). Those over 170 ps at the slow corner get a
# twin of their leaf buffer for each group of up to eight on one net. A buf_8 below the leaf,
# as up to ECO run 8, put its registers a level later than their neighbours: a second round
# of them missed hold by 0.080 ns from u_lane_seq's unbuffered registers. A leaf driven by
# anything but a buffer gets the buf_8 still.
# Late pins are grouped by place, at most eight within 80 um of the group's first pin, because a
# twin or a moved buffer stands in the middle of its group. Grouped in net order, one group of
# ECO run 13 held three registers of u_lane_seq and u_lane_seq.bank_lane[10] 850 um away, and
# the moved eco_clock_twin_2 gave that register 281 ps of clock slew at the typical corner.
proc place_groups {pins} {
  set reach [ord::microns_to_dbu 80.0]
  set groups {}
  while {[llength $pins]} {
    set seed [lindex $pins 0]
    set group {}
    set rest {}
    foreach pin $pins {
      set distance [expr {(abs([pin_center $pin x] - [pin_center $seed x]) + abs([pin_center $pin y] - [pin_center $seed y])) / 2}]
      if {[llength $group] < 8 && $distance <= $reach} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    lappend groups $group
    set pins $rest
  }
  return $groups
}

set late {}
foreach inst $clock_cells {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[get_property [sta_pin $clock] slew_max_rise] > 0.17} {
    dict lappend late [[$clock getNet] getName] $clock
  }
}
dict for {name pins} $late {
  set buffer ""
  foreach iterm [[[lindex $pins 0] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  # A leaf buffer left without loads has a pin that no guide visits (DRT-0222 in ECO run 9's
  # first try). A buffer whose every load is late therefore keeps its first group and moves
  # among it. Up to ECO run 9 it kept the load nearest to it, which in ECO run 9 was
  # g_bank[5].u_bank.access_data[9], 280 um from clkbuf_2_2_0__14135_ with 276 ps of clock
  # slew at the typical corner.
  set groups [place_groups $pins]
  if {$buffer ne ""} {
    set loads [lsearch -all -inline -not [lmap iterm [[[lindex $pins 0] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    if {[llength $loads] <= [llength $pins]} {
      set largest 0
      for {set index 1} {$index < [llength $groups]} {incr index} {
        if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} {
          set largest $index
        }
      }
      move_clock_buffer $buffer [lindex $groups $largest]
      set groups [lreplace $groups $largest $largest]
    }
  }
  foreach group $groups {
    if {$buffer ne ""} {
      add_clock_twin $buffer $group
    } else {
      add_clock_driver sg13g2_buf_8 [[lindex $group 0] getNet] $group $group
    }
  }
}

# CLOCK FANOUT
# The tree builder left clkbuf_0__14110_ driving 16 buffers of its tree in route run 5, twice
# the Liberty's fanout limit. A clock buffer over the limit gets a twin for the half of its
# loads on one side.
proc by_x {a b} {
  expr {[pin_center $a x] - [pin_center $b x]}
}
proc by_y {a b} {
  expr {[pin_center $a y] - [pin_center $b y]}
}
foreach net $clock_nets {
  if {[$net getSigType] ne "CLOCK" || ![signal_net $net]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  set xs [lmap load $loads { pin_center $load x }]
  set ys [lmap load $loads { pin_center $load y }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -command [expr {$spread_x > $spread_y ? "by_x" : "by_y"}] $loads]
  add_clock_twin $buffer [lrange $loads [expr {[llength $loads] / 2}] end]
}

# LOAD DRIVERS
# repair_design judges a net by its placement estimate, and a routed net that runs around the
# bank tower or the hub is longer than that. In ECO run 4 it left 80 slew and 56 capacitance
# misses, an a22oi_1 in the hub driving 306 fF to bank 3's address register with 3.9 ns of
# slew (-0.204 ns of setup). Every net over a limit in the extracted timing, and every net
# with more than 1.2 ns of slew at its driver, gets a buffer beside its driver for each group
# of up to eight loads, sized by the net's capacitance. Clock nets are left to the clock
# drivers above. A group of SRAM inputs gets its buffer beside the SRAM pins instead, since
# their limit is the SRAM's 0.595 ns. In ECO run 6 a buf_4 beside the driver still gave bank 2's
# A_ADDR[1] 0.69 ns at the end of its wire.
set ::load_drivers 0
set report [open $::env(REPORTS_DIR)/${::to}_before_flow_electrical.rpt]
set over [dict create]
set loading [dict create]
set section ""
foreach line [split [read $report] "\n"] {
  if {[string match "max slew*" $line]} {
    set section slew
  } elseif {[string match "max capacitance*" $line]} {
    set section cap
  } elseif {[string match "max fanout*" $line]} {
    set section fanout
  } elseif {$section in {slew cap} && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s.*VIOLATED} $line -> name limit value] &&
            ![string match */pad $name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 711 "pin $name of the electrical report not found"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set over [$net getName] $net
    if {$section eq "cap"} {
      dict set loading [$net getName] $value
    }
  }
}
close $report

# Slow nets inside the limit count too. In ECO run 5 the worst setup path went through an
# sg13g2_nand2_1 driving 169 fF of routed wire at 1.57 ns of slew.
set slow_nets 0
foreach net [$block getNets] {
  if {![signal_net $net] || [dict exists $over [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isCore]} continue
    set pin [sta_pin $iterm]
    if {$pin eq ""} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 1.2} {
      dict set over [$net getName] $net
      incr slow_nets
    }
  }
}
utl::info FLW 713 "$slow_nets nets inside the limits with more than 1.2 ns of slew at their driver"

dict for {name net} $over {
  if {![signal_net $net] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || $name in $::edited_nets} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 ||
      [lsearch -regexp [lmap load $loads { [$load getMTerm] getName }] {^(A_)?CLK$}] >= 0} continue
  set capacitance [expr {[dict exists $loading $name] ? [dict get $loading $name] : 0.0}]
  set cell [expr {$capacitance < 0.6 ? "sg13g2_buf_4" : $capacitance < 1.2 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  while {[llength $loads]} {
    set group [lrange $loads 0 7]
    set place [list $driver]
    if {[llength [lsearch -all -inline -not [lmap load $group { [[$load getInst] getMaster] isBlock }] 1]] == 0} {
      set place $group
    }
    add_clock_driver $cell $net $place $group load
    set loads [lrange $loads 8 end]
  }
}
utl::info FLW 712 "$::load_drivers load drivers on [dict size $over] nets over a limit"

# The edited nets' extracted parasitics describe their old loads, so their SPEF entries are
# dropped and they are read from their placement estimates like every other changed net. Names
# are compared without their escapes, which the SPEF name map and the database write apart.
proc drop_edited_nets {stem} {
  set wanted [dict create]
  foreach name $::edited_nets {
    dict set wanted [string map {\\ ""} $name] 1
  }
  foreach corner {slow fast} {
    set source [open $::env(OBJECTS_DIR)/eco/${stem}_$corner.spef]
    set target [open $::env(OBJECTS_DIR)/eco/${stem}_edited_$corner.spef w]
    set indices [dict create]
    set dropped 0
    set skipping 0
    while {[gets $source line] >= 0} {
      if {$skipping} {
        if {[string trim $line] eq "*END"} {
          set skipping 0
        }
        continue
      }
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        if {[dict exists $wanted [string map {\\ ""} $name]]} {
          dict set indices *$index 1
        }
      } elseif {[string match {\*D_NET *} $line] && [dict exists $indices [lindex [split $line " "] 1]]} {
        set skipping 1
        incr dropped
        continue
      }
      puts $target $line
    }
    close $source
    close $target
    if {$dropped != [dict size $wanted]} {
      utl::error FLW 709 "[dict size $wanted] edited nets, [dict size $indices] named and $dropped dropped in ${stem}_$corner.spef"
    }
  }
  utl::info FLW 710 "[dict size $wanted] edited nets read from their placement estimates"
}
drop_edited_nets $::from
step_done "$::clock_drivers clock drivers on [llength $::edited_nets] nets"

# FUNC REPAIR
# Every unchanged net keeps its extracted parasitics, and a net that repair changes falls back
# to its placement estimate. With the SPEF alone, changed nets were read without wire (EST-0027)
# and repair_design left the lane address nets across the bank tower unbuffered. Estimates from
# the global route stopped on a net whose route reaches four of its five pins (RSZ-0074, route
# run 3), so the placement estimate is used.
estimate_parasitics -placement
read_corners ${::from}_edited
set footprint [expr {[env_var_equals MATCH_CELL_FOOTPRINT 1] ? "-match_cell_footprint" : ""}]
# repair_design sizes its buffers by placement estimates, and the buf_1 fanout buffers that it
# put in the second round of a trial drove up to 0.39 pF of routed wire against 0.3 pF.
set_dont_use sg13g2_buf_1
repair_design {*}$footprint
unset_dont_use sg13g2_buf_1
step_done repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  {*}$footprint
step_done "repair_timing -setup"

# LOCKED CELLS
# Only new, resized and moved cells may move, in the legalization that hold repair runs and in
# the detailed placement below. Hold repair otherwise moved 923 routed cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  lassign [dict get $cells $name] master x y
  if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  {*}$footprint
mend_hold
step_done "repair_timing -hold, func"

# SHIFT HOLD
# In shift the adc_clk and spi_sck domains run on core_clk and the tester's inputs have no
# minimum delay, so chain hops and input paths meet hold checks that mode flow does not see.
# load_mode drops the parasitics, so they are read again as in mode flow.
# Nets that func repair split or reconnected lose their extracted parasitics too, or shift
# reads their old wires against their new loads (STA-1651 on 934 pins in ECO run 2).
foreach net [$block getNets] {
  set name [$net getName]
  if {[signal_net $net] && [dict exists $connections $name] && $name ni $::edited_nets &&
      [dict get $connections $name] ne [net_pins $net]} {
    lappend ::edited_nets $name
  }
}
drop_edited_nets $::from
load_mode shift
estimate_parasitics -placement
read_corners ${::from}_edited
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$footprint
mend_hold
step_done "repair_timing -hold, shift"
foreach net $port_nets {
  $net setDoNotTouch 0
}

# PLACEMENT
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
step_done detailed_placement

# CHANGED CELLS
set changed [dict create]
set added {}
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    dict set changed $name 1
    lappend added $master
    continue
  }
  incr kept
  lassign [dict get $cells $name] old_master x y orient
  if {$old_master ne $master} {
    dict set changed $name 1
    incr resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
    incr moved
  }
}
set removed [expr {[dict size $cells] - $kept}]
set added_masters [dict create]
foreach master $added {
  dict incr added_masters $master
}
utl::info FLW 705 "cells added [llength $added] ($added_masters), resized $resized, moved $moved, removed $removed"

# CHANGED NETS
# A net is routed again when its pins changed or any of its cells changed or moved.
set rerouted 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set touched [dict exists $changed [[$iterm getInst] getName]]
  }
  if {!$touched} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 706 "$rerouted nets to route again"

# GLOBAL ROUTE
# The whole chip is routed globally, and the detailed router keeps the wires of every net that
# still has them. The incremental router weighs only the nets that it routes against the old
# guides, and in ECO run 7's first tries it sent 900 changed nets across the bank rows over the
# pads (guides from x = 0, 2,247 overflow, over 2,600 shorts with the I/O supply rings after
# eight passes), even with the ring closed to it. The layer settings are those of
# groute_setup.tcl, whose lane diodes must not be placed again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/${::to}_congestion.rpt
set unguided {}
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 &&
      [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::error FLW 715 "[llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
}
step_done "global route"

# DETAILED ROUTE
# The flow's own arguments, as detail_route.tcl builds them.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat -output_drc $::env(REPORTS_DIR)/${::to}_drc.rpt $route_args]

# An ECO route can stop on nets that were not touched, whose wires are then destroyed before the
# route runs again from their guides. DRT-1231 names a pin without access point. DRT-1010 came
# from the router reading back its own extended path ends at SRAM and pad pins as non-orthogonal
# wires (route runs 1 and 2). Up to ECO run 6 the stage then routed the whole chip again, and
# that route left 24,487 minimum-area shapes (bare Via1 to Via2 stacks at cell pins) that the
# flow's own route of the same database does not have. The stage now keeps every wire that it
# did not change.
set ::router_nets 0
proc route_eco {arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {$message ni {DRT-1010 DRT-1231} || $attempt == 3} {
      error $message
    }
    set nets {}
    if {$message eq "DRT-1010"} {
      foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $log] {
        lappend nets [$block findNet $name]
      }
    }
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
      foreach word [split $line " "] {
        set iterm [$block findITerm [string trim $word "()"]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set count 0
    foreach net $nets {
      if {$net ne "NULL" && [signal_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    if {$count == 0} {
      error "$message names no net that is routed"
    }
    incr ::router_nets $count
    utl::warn FLW 707 "$message, $count more nets are routed again"
  }
}

route_eco $route_args
step_done detailed_route

# ANTENNAS
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  route_eco $route_args
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${::to}_antennas.log]
set router_violations [drt::detailed_route_num_drvs]
step_done "antenna repair, $antenna_rounds rounds"

# FILL CELLS BACK
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done "fill cells"

# The database is written ahead of its extraction, which rewrites the wires.
write_db $::env(RESULTS_DIR)/$::to.odb

# AFTER
# Changed nets are routed now, so a fresh extraction covers every net.
extract_corners $::to
foreach mode {shift func flow} {
  report_mode after $mode $::to
}
step_done "extraction and timing after"

# SUMMARY
set summary [open $::env(REPORTS_DIR)/$::to.txt w]
puts $summary [format "%-6s %-8s %9s %9s %6s %9s %6s %6s %6s" mode when setup tns ends hold ends slew cap]
foreach mode {flow func shift} {
  foreach when {before after} {
    set row [dict get $::figures $when $mode]
    puts $summary [format "%-6s %-8s %9s %9s %6s %9s %6s %6s %6s" $mode $when [dict get $row setup] \
      [dict get $row tns] [dict get $row setup_ends] [dict get $row hold] [dict get $row hold_ends] \
      [dict get $row slew] [dict get $row cap]]
  }
}
puts $summary "cells added [llength $added] ($added_masters), resized $resized, moved $moved, removed $removed"
puts $summary "nets routed again $rerouted, and $::router_nets more after router stops, router violations $router_violations"
puts $summary "antenna rounds $antenna_rounds, diodes added [expr {[count_diodes] - $diodes}], antenna nets left $antenna_nets"
close $summary
puts [exec cat $::env(REPORTS_DIR)/$::to.txt]

# RESULTS
# Mode flow is loaded last, so the written constraints are the flow's, as in 5_route.sdc.
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::to.sdc
if {![design_is_routed] || $router_violations > 0} {
  error "routing not clean after the ECO: $router_violations violations"
}
file copy -force $::env(RESULTS_DIR)/$::to.odb $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::to.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
