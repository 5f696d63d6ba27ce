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
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corners $view].lib

# Mode flow leaves the scan controls free, so the view keeps the arcs of
# both modes. WRITING_VIEWS drops the clock port's driving cell from the
# constraints.
set ::env(LANE_MODE) flow
set ::env(WRITING_VIEWS) 1
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# write_timing_model adds any source latency to every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bf_lane_$view -cell_name bf_lane $output/bf_lane_$view.lib
