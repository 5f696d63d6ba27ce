set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set source $::env(HANDOFF_SOURCE)

# LIBERTY
# Only this corner's Liberty is loaded. With several corners in one session, the fast corner
# takes the slow corner's clock to output.
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# NETLIST
# The database is timed first and the views are then read back into a fresh session, which
# must give the same figures.
if {$source eq "database"} {
  read_db $::env(HANDOFF_ODB)
  set constraints $::env(HANDOFF_SDC)
} else {
  read_verilog $views/$design.v
  link_design $design
  set constraints $views/${design}_$mode.sdc
}
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# func.sdc takes its mode from SIMCOE_BF_MODE, which the flow sets to flow. The written SDC must
# carry the propagated clocks itself, so they are set here on the database only.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(SIMCOE_BF_MODE) $mode
set ::clock_tree_built 1
read_sdc $constraints
if {$source eq "database"} {
  set_propagated_clock [all_clocks]
}

# FIGURES
proc figure {command pattern} {
  with_output_to_variable report $command
  if {![regexp $pattern $report -> value]} {
    error "no figure in the output of $command: $report"
  }
  return $value
}
set setup [figure {report_worst_slack -max -digits 3} {worst slack max (\S+)}]
set tns [figure {report_tns -max -digits 3} {tns max (\S+)}]
set hold [figure {report_worst_slack -min -digits 3} {worst slack min (\S+)}]
set unannotated [figure {report_parasitic_annotation} {Found (\d+) unannotated drivers}]
puts "handoff_figures: $mode $corner setup $setup tns $tns hold $hold unannotated $unannotated"

# VIEWS
if {$source eq "database"} {
  if {"liberty" in $::env(HANDOFF_WRITE)} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }
  if {"sdc" in $::env(HANDOFF_WRITE)} {
    write_sdc -no_timestamp $views/${design}_$mode.sdc
  }
} elseif {$mode eq "func"} {
  read_liberty $views/${design}_$corner.lib
  # Bus ports are listed beside their bits, so only the bits are counted.
  set pins 0
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {![$pin is_bus]} {
      incr pins
    }
  }
  puts "handoff_figures: model $corner $pins"
}

puts "handoff_session: done"
