# CLOCK BRANCHES OF THE CHIP
# One slow-corner session in func mode. Insertion delay is the late arrival of the rising
# core_clk edge at each clock pin, and each pin belongs to the root gate that it lies behind.
proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/simcoe_bf/results/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set lane_lib [expr {[info exists ::env(CLOCK_LANE_LIB)] ? $::env(CLOCK_LANE_LIB) : "build/bf_lane/abstract/bf_lane_slow.lib"}]
set margin [expr {[info exists ::env(CLOCK_SRAM_MARGIN)] ? $::env(CLOCK_SRAM_MARGIN) : 0.1}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $lane_lib]
foreach file [concat $libraries [list $odb $spef]] {
  if {$file ne "" && ![file isfile $file]} { fail "missing $file" }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_db $odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc flow/simcoe_bf/func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# BRANCH OF EACH CLOCK PIN
# The clock net is followed back through buffers and inferred gates to a root gate of
# bf_clocks, or to the pad, which makes the free branch.
set block [ord::get_db_block]
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return free }
    set name [$driver getName]
    if {[regexp {^u_clocks\.(.*gate.*)/u_cell$} $name -> gate]} { return $gate }
    if {[regexp {^u_clocks\.u_(adc|spi)_mux/} $name -> domain]} { return "${domain}_clk" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return free }
    set net [$input getNet]
  }
  return free
}

set latency [dict create]
set sinks 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    bf_lane { set pin core_clk; set kind lane }
    RM_IHPSG13_* { set pin A_CLK; set kind sram }
    sg13g2_*df* - sg13g2_sdf* { set pin CLK; set kind register }
    default { continue }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set branch [branch_of $iterm]
  if {$branch in {adc_clk spi_clk}} continue
  set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} { fail "no arrival at [$inst getName]/$pin" }
  dict lappend latency "$branch $kind" $arrival
  dict set arrival_of [$inst getName] $arrival
  incr sinks
}
if {$sinks == 0} { fail "no clock pins found" }

puts "clock_report: $odb, slow corner, func, parasitics $parasitics"
puts [format "%-28s %-9s %6s %9s %9s %9s %9s" branch sinks count "min ns" "mean ns" "max ns" "skew ns"]
foreach key [lsort [dict keys $latency]] {
  set values [dict get $latency $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-28s %-9s %6d %9.3f %9.3f %9.3f %9.3f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
}

# SRAM CLOCK AGAINST ITS READ REGISTERS
# Each SRAM's clock must not arrive more than the margin after the earliest register that
# captures its DOUT, because a late SRAM clock comes straight off the read path.
set late 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set readers {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_name [$load getName]
        if {[dict exists $seen $load_name]} continue
        dict set seen $load_name 1
        if {[dict exists $arrival_of $load_name]} {
          lappend readers [dict get $arrival_of $load_name]
        } elseif {[[$load getMaster] isCore]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  if {![llength $readers]} { fail "$name has no read register" }
  set sram_clock [dict get $arrival_of $name]
  set earliest [tcl::mathfunc::min {*}$readers]
  set ok [expr {$sram_clock <= $earliest + $margin}]
  if {!$ok} { incr late }
  puts [format "clock_report: %-4s %s clock %.3f ns, read registers %.3f to %.3f ns (%d)" \
    [expr {$ok ? "ok" : "LATE"}] $name $sram_clock $earliest [tcl::mathfunc::max {*}$readers] [llength [lsort -unique $readers]]]
}
if {$late} { fail "$late SRAM clock pins more than $margin ns after their earliest read register" }
puts "clock_report: PASS (SRAM clocks within $margin ns of their earliest read registers)"
