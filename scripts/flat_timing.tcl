proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc need {file} {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

set view [setting FLAT_VIEW flat]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_netlist [setting FLAT_TOP_NETLIST build/simcoe_bf/results/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/simcoe_bf/results/6_final.spef]
set lane_netlist [setting FLAT_LANE_NETLIST build/bf_lane/results/6_final.v]
set lane_spef [setting FLAT_LANE_SPEF build/bf_lane/results/6_final.spef]
set lane_liberty [setting FLAT_LANE_LIBERTY build/bf_lane/abstract/bf_lane_$corner.lib]
set lanes [setting FLAT_LANES {u_lane_0 u_lane_1 u_lane_2}]
set reports [setting FLAT_REPORTS build/checks/flat/session]
file mkdir $reports
if {$view ni {flat abstract}} {
  fail "unknown view $view (flat or abstract)"
}
sta::set_thread_count [setting FLAT_THREADS 1]

# LIBERTY
# The cells are read as sign-off reads them (its timing scripts name the files): the standard
# cells and the 256x64 SRAM from the flow platform's copy (standard-cell revision 0.1.3), the
# pads and the 256x32 SRAM, which the platform lacks, from the kit. FLAT_CELLS=kit reads the
# kit's own standard cells and SRAMs instead (revision 0.1.4), for comparison only.
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one, as the flow does.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cells [setting FLAT_CELLS signoff]
if {$cells ni {signoff kit}} {
  fail "unknown FLAT_CELLS $cells (signoff or kit)"
}
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner (slow or fast)"
}
lassign [dict get $corners $corner] cell_corner pad_corner sram_corner
if {$cells eq "kit"} {
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
} else {
  set libraries [list $platform/sg13g2_stdcell_$cell_corner.lib]
}
lappend libraries $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  set library $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  if {$cells eq "signoff" && [file exists $platform/${sram}_$sram_corner.lib]} {
    set library $platform/${sram}_$sram_corner.lib
  }
  lappend libraries $library
}
if {$view eq "abstract"} {
  lappend libraries $lane_liberty
}
foreach library $libraries {
  need $library
  read_liberty $library
}

# NETLISTS
set netlists [list $top_netlist]
if {$view eq "flat"} {
  set netlists [list $lane_netlist $top_netlist]
}
foreach netlist $netlists {
  need $netlist
  read_verilog $netlist
}
if {[catch {link_design simcoe_bf} message]} {
  fail "link_design simcoe_bf: $message"
}

# LINK CHECK
# A module that is not found links as an empty black box, with no more than a warning, so every
# lane and every other instance is looked at here.
foreach name $lanes {
  set lane [get_cells -quiet $name]
  if {[llength $lane] != 1} {
    fail "lane instance $name not found in $top_netlist"
  }
  set wanted [expr {$view eq "flat" ? "netlist" : "abstract"}]
  set reference [get_property $lane ref_name]
  set hierarchical [get_property $lane is_hierarchical]
  if {$reference ne "bf_lane" || $hierarchical != ($view eq "flat")} {
    fail "$name is not linked to the lane $wanted (it is a [expr {$hierarchical ? "module" : "cell"}] $reference)"
  }
}
set lane_count [llength [get_cells -quiet -hierarchical -filter "ref_name == bf_lane" *]]
if {$lane_count != [llength $lanes]} {
  fail "$top_netlist holds $lane_count bf_lane instances, not [llength $lanes]"
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] instances without a cell view, first [lindex $black_boxes 0]"
}

# PARASITICS
# The netlists leave out the antenna diodes and bond pads as cells without function, so the
# SPEF's references to them (ANTENNA_*, lane_antenna_*, sram_antenna_*, IO_BOND_*) are dropped.
# Any other message fails.
proc read_parasitics {file args} {
  need $file
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "read_spef $file: $message"
  }
  set dropped 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {(?:instance|net) (ANTENNA_|lane_antenna_|sram_antenna_|IO_BOND_)\S* not found} $line]} {
      incr dropped
      continue
    }
    fail "read_spef $file: $line"
  }
  return $dropped
}

set dropped 0
if {$top_spef ne "none"} {
  incr dropped [read_parasitics $top_spef]
}
if {$view eq "flat"} {
  foreach name $lanes {
    incr dropped [read_parasitics $lane_spef -path $name]
  }
}

# ANNOTATION CHECK
# A driver without loads (a clock load cell, an unread input) needs no parasitics. The report
# lists under a partially annotated driver the loads that its network misses. Without the top's
# SPEF a driver fails only where it sits in a lane and misses a load in a lane, and the others
# are counted.
proc loads {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      lappend found [[$edges next] to_pin]
    }
    $edges finish
  }
  return $found
}

# The bond pad sits on the pad cell's pad pin, so the net between a port and that pin has no
# wire to extract. Such a net is counted apart.
proc on_pad {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [string match sg13g2_IOPad* [get_name [get_property [$pin instance] liberty_cell]]]
}

proc pad_net {pin loads} {
  if {[$pin is_top_level_port]} {
    set ends [lmap load $loads {expr {[on_pad $load] ? [continue] : $load}}]
  } elseif {[on_pad $pin]} {
    set ends [lmap load $loads {expr {[$load is_top_level_port] ? [continue] : $load}}]
  } else {
    return 0
  }
  return [expr {![llength $ends]}]
}

# Behind an abstract a lane has no nets or registers of its own, and its pins belong to the top.
proc lane_of {name} {
  if {$::view eq "flat"} {
    foreach lane $::lanes {
      if {[string match $lane/* $name]} {
        return $lane
      }
    }
  }
  return ""
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set kind ""
set found {}
set drivers {}
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set found $kind $count
    continue
  }
  if {$kind eq "partially unannotated" && [regexp {^  (\S.*)$} $line -> load] && [llength $drivers]} {
    lset drivers end 2 [concat [lindex $drivers end 2] [list $load]]
    continue
  }
  if {$kind eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
    fail "annotation report line not understood: $line"
  }
  lappend drivers [list $name $kind {}]
}
set listed {unannotated 0 {partially unannotated} 0}
foreach driver $drivers {
  dict incr listed [lindex $driver 1]
}
if {[dict size $found] != 2 || [dict get $found unannotated] != [dict get $listed unannotated]
    || [dict get $found {partially unannotated}] != [dict get $listed {partially unannotated}]} {
  fail "annotation report not understood: counts $found, names listed $listed"
}

set missing {}
set top_missing 0
set pad_nets 0
foreach driver $drivers {
  lassign $driver name kind missed
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "annotation report names $name, which is not a pin"
  }
  set fanout [loads $pin]
  if {![llength $fanout]} continue
  if {$kind eq "unannotated" && [pad_net $pin $fanout]} {
    incr pad_nets
    continue
  }
  set lane_loads [llength [lmap load $missed {expr {[lane_of $load] ne "" ? $load : [continue]}}]]
  if {$top_spef ne "none" || ([lane_of $name] ne "" && ($kind eq "unannotated" || $lane_loads))} {
    lappend missing "$name ($kind)"
  } else {
    incr top_missing
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers not annotated, first [lindex $missing 0]"
}
set annotation complete
if {$top_spef eq "none"} {
  set annotation [expr {$view eq "flat" ? "lanes_only" : "none"}]
}

# CONSTRAINTS
# Sign-off reads the SDC with SIGNOFF_MODE set, which wins over the flow's own mode variable.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1    ;# port budgets count from the built tree, as in sign-off
set sdc flow/simcoe_bf/$mode.sdc
need $sdc
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]

# The SDC sets the 5% derates, so they are only checked here, from the constraints as read.
write_sdc -no_timestamp $reports/constraints.sdc
set handle [open $reports/constraints.sdc]
set written [read $handle]
close $handle
foreach {side factor} {early 0.95 late 1.05} {
  set combined [regexp -line "^set_timing_derate -$side (\\S+)$" $written -> value]
  if {$combined && abs($value - $factor) < 1e-6} continue
  foreach type {cell_delay net_delay} {
    if {![regexp -line "^set_timing_derate -$type -$side (\\S+)$" $written -> value]
        || abs($value - $factor) > 1e-6} {
      fail "$sdc sets no $side $type derate of $factor"
    }
  }
}

# SLACK
proc figure {value} {
  if {abs($value) > 1e20} {
    fail "no constrained path for a slack figure"
  }
  return [format %.3f $value]
}

set setup_wns [figure [worst_slack -max]]
set setup_tns [figure [total_negative_slack -max]]
set hold_wns [figure [worst_slack -min]]
set hold_tns [figure [total_negative_slack -min]]

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set text [string trim [sta::redirect_string_end]]
if {$text eq ""} {
  set unconstrained 0
} elseif {![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $text -> unconstrained]} {
  fail "check_setup output not understood: $text"
}
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt

puts "flat_timing_result view=$view mode=$mode corner=$corner setup_wns=$setup_wns setup_tns=$setup_tns\
  hold_wns=$hold_wns hold_tns=$hold_tns unconstrained=$unconstrained annotation=$annotation\
  top_unannotated=$top_missing pad_nets=$pad_nets spef_dropped=$dropped"

# WORST PATHS
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${check}_paths.rpt
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
  foreach end [lrange $ends 0 2] {
    puts [format "flat_timing_path %s %.3f %s %s" $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# CLOCK BRANCHES
# Latest arrival of the core_clk rising edge at each clock pin of a branch. Falling-edge
# registers and clock gates are left out. Behind an abstract a lane shows only its clock pin,
# whose internal insertion delay is folded into the view's arcs.
proc latest_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { core_clk \^ \(clock prop} [$path tag]]} continue
      set arrival [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

set branches [dict create top {}]
foreach lane $lanes {
  dict set branches $lane {}
}
dict set branches sram {}
foreach pin [all_registers -edge_triggered -rise_clock core_clk -clock_pins] {
  set branch [lane_of [get_full_name $pin]]
  dict lappend branches [expr {$branch eq "" ? "top" : $branch}] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    dict lappend branches sram $pin
  }
}
if {$view eq "abstract"} {
  foreach lane $lanes {
    dict set branches $lane [get_pins -of_objects [get_cells $lane] -filter "direction == input"]
  }
}

dict for {branch pins} $branches {
  set arrivals {}
  foreach pin $pins {
    set arrival [latest_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    fail "no core_clk arrival at the $branch clock pins"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "flat_timing_clock branch=%s pins=%d min=%.3f max=%.3f skew=%.3f" $branch \
    [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
}
# LANE BOUNDARIES
# Worst slack through each lane's inputs (the clock pin left out) and through its outputs, so
# that the two views can be held against each other at every lane pin.
proc boundary_slack {delay pins} {
  set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [figure [get_property [lindex $ends 0] slack]]
}

foreach lane $lanes {
  set inputs [get_pins -of_objects [get_cells $lane] -filter "direction == input && name != core_clk"]
  set outputs [get_pins -of_objects [get_cells $lane] -filter "direction == output"]
  foreach side {inputs outputs} {
    puts "flat_timing_boundary lane=$lane side=$side setup=[boundary_slack max [set $side]]\
      hold=[boundary_slack min [set $side]]"
  }
}
puts "flat_timing: session done"
