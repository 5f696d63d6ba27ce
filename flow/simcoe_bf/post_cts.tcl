# PORT BUDGETS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which is known only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SIMCOE_BF_SDC)
estimate_parasitics -placement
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
