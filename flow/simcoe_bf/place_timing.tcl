# PLACED DESIGN IN ONE SIGN-OFF MODE
# Sign-off's modes are read here, not the flow's own, so test_mode and scan_en are held as
# sign-off holds them.
set mode $::env(SIMCOE_BF_TIMING_MODE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SIMCOE_BF_TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(SIMCOE_BF_MODE) $mode
# After the tree the port budgets follow the clock arrivals, as in sign-off.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SIMCOE_BF_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set reports $::env(REPORTS_DIR)

puts "mode $mode, stage $stage"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/${stage}_${mode}_setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 3 \
  > $reports/${stage}_${mode}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/${stage}_${mode}_hold_ends.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {cap slew fanout} -digits 3 \
  > $reports/${stage}_${mode}_hold_paths.txt

# CROSSBAR
# Bank read register to lane operand pin, held by the specification to 70% of the period.
if {$mode eq "func"} {
  report_checks -path_delay max -corner slow -to [get_pins u_lane_*/operand*] -group_path_count 5 \
    -fields {cap slew fanout} -digits 3 > $reports/${stage}_crossbar.txt
}

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_${mode}_checks.txt

# BANK CHANNELS
# Cell area inside each channel between two bank rows, against the channel's area.
set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_sram[./]u_macro$} [$inst getName] -> index]} {
    dict set banks $index [$inst getBBox]
  }
}
if {$mode eq "func"} {
  foreach {channel south north} {S 6 4 N 2 0} {
    set x1 [[dict get $banks $south] xMin]
    set x2 [[dict get $banks [expr {$south + 1}]] xMax]
    set y1 [[dict get $banks $south] yMax]
    set y2 [[dict get $banks $north] yMin]
    set area 0.0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isCore]} continue
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
      set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area + double($dx) * $dy}]
      }
    }
    puts [format "channel %s utilization %.1f%% (%.0f um2 of cells in %.0f x %.0f um)" $channel \
      [expr {100.0 * $area / (double($x2 - $x1) * ($y2 - $y1))}] [expr {$area / 1e6}] \
      [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
  }
}
