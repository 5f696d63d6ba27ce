source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set top $::env(DESIGN_NAME)
set test_net $::env(SYNTH_TEST_MODE_NET)

# WRAPPERS AND KIT CELLS
# The cell_* wrappers keep their own instances, so that the flops of a
# synchronizer are never merged with or retimed into other logic.
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[regexp {^(\$paramod\\)?cell_} $module]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
setattr -set keep 1 t:sg13g2_*

# GENERIC SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# The gate cell is dont_use for abc and the resizer, so it is named here.
# Its test enable is tied low by clockgate and then joined to the test mode
# net, because clockgate has no option for a live test enable.
# A level can keep some registers off inferred gates (SYNTH_CLOCK_GATE_EXCLUDE, patterns of
# the register names). clockgate works on whole modules only, so those registers lose their
# enables to a mux first and hang straight on their branch of the tree.
if {[env_var_exists_and_non_empty SYNTH_CLOCK_GATE_EXCLUDE]} {
  foreach pattern $::env(SYNTH_CLOCK_GATE_EXCLUDE) {
    dffunmap -ce-only $top/w:$pattern %ci1 $top/t:\$_*DFFE* %i
  }
}
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS) $top

set inferred_gates {}
foreach path [split [string trim [tee -q -s result.string select -list $top/t:sg13g2_slgcp_1]] "\n"] {
  if {$path ne ""} {
    lappend inferred_gates [string range $path [string length $top/] end]
  }
}
if {[llength $inferred_gates]} {
  if {[tee -q -s result.string select -list $top/w:$test_net] eq ""} {
    error "clock gates inferred, but $top has no net $test_net for their test enable"
  }
  # Tcl's own cd and connect would shadow the Yosys commands.
  yosys cd $top
  foreach gate $inferred_gates {
    yosys connect -port $gate SCE $test_net
  }
  yosys cd ..
}
puts "Clock gates inferred in $top: [llength $inferred_gates], test enable on $test_net"

# FLOPS AND LATCHES
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC MAPPING
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if {$::env(SYNTH_INSBUF)} {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# CHECKS AND REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

proc count_cells {selection} {
  global lib_args top
  set text [tee -q -s result.string stat {*}$lib_args {*}$selection]
  set cells 0
  set area 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\d+)\s+([0-9.eE+-]+)\s+cells\s*$} $line -> cells area]} continue
    regexp {Chip area for (?:top )?module '[^']*':\s*([0-9.]+)} $line -> area
  }
  return [list $cells $area]
}

# The counts come from a flattened copy, because stat -top throws in this
# Yosys when the selection leaves out the top, and the kept wrappers would
# otherwise be counted once each instead of once per instance.
design -push-copy
flatten
set buffers {t:sg13g2_buf_* t:sg13g2_dlygate* %u}
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach {label selection} [list \
    "all cells" {*} \
    "buffers and delay cells" $buffers \
    "tie cells" {t:sg13g2_tie*} \
    "logic cells without buffers" [concat * $buffers {t:sg13g2_tie* %u %d}] \
    "flops" {t:sg13g2_*df* t:sg13g2_sdf* %u} \
    "clock gates" {t:sg13g2_*lgcp*}] {
  lassign [count_cells $selection] cells area
  puts $report [format "%-30s %8d %12.1f um2" $label $cells $area]
}
close $report
design -pop
puts [exec cat $::env(REPORTS_DIR)/synth_cells.txt]

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
