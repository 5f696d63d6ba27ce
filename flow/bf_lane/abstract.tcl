set view $::env(LANE_VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output $::env(LANE_ABSTRACT_DIR)
file mkdir $output

read_db $::env(LANE_ODB)

# LEF
# The lane has nothing on TopMetal1 but its supply pins, so the blanket
# obstruction that -bloat_occupied_layers puts on that layer is taken out
# again. It would cover the pins that the top joins from TopMetal2.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output/bf_lane.lef
  set file [open $output/bf_lane.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set section ""
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set section obs
    } elseif {$section ne "" && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      set section [expr {$layer eq "TopMetal1" ? "drop" : "obs"}]
    } elseif {$words eq "END"} {
      set section ""
    }
    if {$section ne "drop"} {
      lappend kept $line
    }
  }
  set file [open $output/bf_lane.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  exit
}

# LIBERTY
# Each view is written in a session with only its own corner loaded. With
# both loaded, the fast view takes the slow corner's clock-to-output.
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corners $view].lib

source $platform/setRC.tcl

# PARASITICS
# A routed lane is extracted with the kit's nominal rules, and its wire
# capacitance is scaled by the spread of the kit's other rule sets (max RC
# at slow, min RC at fast), as sign-off extracts it.
set routed [expr {[file tail $::env(LANE_ODB)] ne "3_place.odb"}]
if {!$routed} {
  estimate_parasitics -placement
} else {
  set spef $::env(LANE_SCRATCH)/bf_lane_$view.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.raw
  set scale [dict get {slow 1.12 fast 0.88 typ 1} $view]
  set file [open $spef.raw]
  set text [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  read_spef $spef
}

# CONSTRAINTS
# Mode flow leaves the scan controls free, so the view keeps the arcs of
# both modes. WRITING_VIEWS drops the clock port's driving cell from the
# constraints. Once the tree is built the clock is propagated, so every arc
# of the view carries the insertion delay that the top sees.
set ::env(LANE_MODE) flow
set ::env(WRITING_VIEWS) 1
set ::clock_tree_built $routed
read_sdc $::env(LANE_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# write_timing_model adds any source latency to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bf_lane_$view -cell_name bf_lane $output/bf_lane_$view.lib
