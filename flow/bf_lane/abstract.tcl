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
# both loaded, the fast view takes the slow corner's clock-to-output. The
# cells are read from the kit, whose revision the top's timing and sign-off
# read, not from the flow platform's older copy.
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners $view].lib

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

# CLOCK PIN SLEW
# write_timing_model characterizes every arc at the one slew on the clock
# port, while the top's root clock gates drive the lanes' clock pins with
# 0.4 to 2.2 ns of slew. The view is therefore written at each slew below
# and merged into tables indexed by the clock pin's slew (and by load for
# the outputs).
set slews {0 0.25 0.5 1 1.5 2 2.5 3}
set models {}
foreach slew $slews {
  set_input_transition $slew [get_ports core_clk]
  set model $::env(LANE_SCRATCH)/bf_lane_${view}_slew_$slew.lib
  write_timing_model -library_name bf_lane_$view -cell_name bf_lane $model
  set file [open $model]
  lappend models [split [read $file] "\n"]
  close $file
}

# MERGED VIEW
set reference [lindex $models 0]
foreach model $models {
  if {[llength $model] != [llength $reference]} {
    error "abstract.tcl: the views at slews $slews differ in length"
  }
}
set slew_index [join [lmap slew $slews {format %.5f $slew}] ", "]
set merged {}
set table ""
for {set line 0} {$line < [llength $reference]} {incr line} {
  set text [lindex $reference $line]
  set rows {}
  if {[regexp {^(\s*)values\("[^"]*"\);$} $text -> indent]} {
    foreach model $models {
      if {![regexp {^\s*values\("([^"]*)"\);$} [lindex $model $line] -> row]} {
        error "abstract.tcl: line [expr {$line + 1}] is a table row in one view only"
      }
      lappend rows $row
    }
  } else {
    foreach model $models {
      if {[lindex $model $line] ne $text} {
        error "abstract.tcl: the views differ outside their tables at line [expr {$line + 1}]"
      }
    }
  }

  if {[regexp {^(\s*)lu_table_template\(template_1\) \{$} $text -> indent]} {
    regexp {index_1\((".*")\);} [lindex $reference [expr {$line + 2}]] -> load_index
    lappend merged "${indent}lu_table_template(clock_slew_by_load) \{" \
      "${indent}  variable_1 : input_net_transition;" \
      "${indent}  variable_2 : total_output_net_capacitance;" \
      "${indent}  index_1(\"$slew_index\");" "${indent}  index_2($load_index);" "${indent}\}" \
      "${indent}lu_table_template(clock_slew) \{" \
      "${indent}  variable_1 : input_net_transition;" \
      "${indent}  index_1(\"$slew_index\");" "${indent}\}" \
      "${indent}lu_table_template(clock_slew_constraint) \{" \
      "${indent}  variable_1 : related_pin_transition;" \
      "${indent}  index_1(\"$slew_index\");" "${indent}\}"
    lappend merged $text
  } elseif {[regexp {^(\s*)(\w+)\(template_1\) \{$} $text -> indent name]} {
    set table by_load
    lappend merged "${indent}$name\(clock_slew_by_load) \{"
  } elseif {[regexp {^(\s*)(\w+)\(scalar\) \{$} $text -> indent name]} {
    set table [expr {[string match *_constraint $name] ? "clock_slew_constraint" : "clock_slew"}]
    lappend merged "${indent}$name\($table) \{" "${indent}  index_1(\"$slew_index\");"
  } elseif {$table eq "by_load" && [regexp {^(\s*)index_1\((".*")\);$} $text -> indent load_index]} {
    lappend merged "${indent}index_1(\"$slew_index\");" "${indent}index_2($load_index);"
  } elseif {[llength $rows] && $table eq "by_load"} {
    lappend merged "${indent}values(\"[join $rows "\", \\\n$indent       \""]\");"
  } elseif {[llength $rows]} {
    lappend merged "${indent}values(\"[join $rows ", "]\");"
  } else {
    lappend merged $text
  }
}
set file [open $output/bf_lane_$view.lib w]
puts -nonewline $file [join $merged "\n"]
close $file
