set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design $::env(HANDOFF_DESIGN)
if {[$block getName] ne $design} {
  error "the database holds [$block getName], not $design"
}
puts "handoff_figures: database ports [llength [$block getBTerms]]"

# LEF
write_abstract_lef $views/$design.lef

# NETLISTS
# The logical netlist leaves out fill, decap, pad fillers, corners and bond pads. Antenna diodes
# stay in, because the extracted SPEF names their pins. The kit's LEF gives decap cells the
# spacer class, so they go with the fill.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {[string match *SPACER $type] || [string match ENDCAP* $type] || $type in {COVER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# PARASITICS
# The platform's nominal rules, with the wire capacitance scaled by the spread of the kit's other
# rule sets (max RC at slow, min RC at fast), as the ECO stage and the lane views extract.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $work/$design.spef
set file [open $work/$design.spef]
set text [read $file]
close $file
foreach {corner scale} {typ 1 slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "no *C_UNIT 1 PF line in $work/$design.spef"
  }
  set file [open $views/${design}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}

puts "handoff_session: done"
