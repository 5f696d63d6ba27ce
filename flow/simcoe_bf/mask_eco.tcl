source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIMCOE_BF_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SIMCOE_BF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $::env(OBJECTS_DIR)/mask_eco
set ::step_start [clock seconds]

proc step_done {name} {
  set now [clock seconds]
  utl::info FLW 801 "mask eco step $name: [expr {$now - $::step_start}] s"
  set ::step_start $now
}

proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Antenna diodes are no load for fanout.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# A net with a free slot has fewer than eight loads and drives no SRAM or lane pin. A new load
# that joins a macro's net lengthens the wire ahead of the macro's pin: in mask ECO run 1 the mask
# words' data pins on write_data put the coefficient SRAM's A_DIN[0] and A_DIN[21:27] over their
# slew limit.
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      return 1
    }
  }
  return 0
}

proc free_slot {net} {
  expr {[load_count $net] < 8 && ![drives_macro $net]}
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {master} {
  regexp {^sg13g2_(buf_\d+|dlygate\S*)$} [$master getName]
}

# PARASITICS
# The kit's nominal rules are scaled by the spread of its other rule sets (max RC at slow, min
# RC at fast), as the lane's abstract and sign-off extract.
proc extract_corners {stem} {
  set spef $::env(OBJECTS_DIR)/mask_eco/$stem
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef.spef
  set file [open $spef.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open ${spef}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
}

proc read_corners {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/mask_eco/${stem}_$corner.spef
  }
}

# MODES
# Mode flow is what the flow repairs, func and shift are sign-off's.
proc load_mode {mode} {
  sta::clear_sta
  if {$mode eq "shift"} {
    read_sdc $::env(SIMCOE_BF_SHIFT_SDC)
  } else {
    set ::env(SIMCOE_BF_MODE) $mode
    read_sdc $::env(SIMCOE_BF_SDC)
    set ::env(SIMCOE_BF_MODE) flow
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# PATCHED NETLIST
# Names are kept as the database spells them: an escaped Verilog name has its brackets escaped,
# a bit of a declared bus keeps plain brackets.
proc netlist_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $token 1 end]]
  }
  if {[regexp {^\d+'[hbd]([01])$} $token -> value]} {
    return "const$value"
  }
  return $token
}

proc read_netlist {file top} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {\(\*.*?\*\)} $text "" text
  set ::netlist_outputs [dict create]
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+(\\\S+|\S+)\s*\(} $chunk -> module]} continue
    set module [string trimleft $module "\\"]
    set statements [split $chunk ";"]
    dict set ::netlist_outputs $module {}
    foreach statement $statements {
      set statement [string trim $statement]
      if {[regexp {^output\s+(?:\[\d+:\d+\]\s+)?(\S+)$} $statement -> port]} {
        dict lappend ::netlist_outputs $module $port
      }
      if {$module ne $top} continue
      if {[regexp {^(input|output|inout|wire|assign|module)\s} $statement]} continue
      if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> type name body]} continue
      set name [netlist_name $name]
      set ::netlist_type($name) [string trimleft $type "\\"]
      set pins {}
      foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        if {[regexp {^\{(.*)\}$} $value -> bits]} {
          set bits [split $bits ","]
          set index [llength $bits]
          foreach bit $bits {
            incr index -1
            lappend pins "$pin\[$index\]" [netlist_name $bit]
          }
        } elseif {$value ne ""} {
          lappend pins $pin [netlist_name $value]
        }
      }
      set ::netlist_pins($name) $pins
    }
  }
}

proc netlist_output {inst pin} {
  set type $::netlist_type($inst)
  set master [[ord::get_db] findMaster $type]
  if {$master ne "NULL"} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      return 0
    }
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  expr {[lsearch -exact [dict get $::netlist_outputs $type] $pin] >= 0}
}

read_netlist $::env(SIMCOE_BF_ECO_NETLIST) $::env(DESIGN_NAME)
foreach inst [array names ::netlist_type] {
  foreach {pin net} $::netlist_pins($inst) {
    if {[netlist_output $inst $pin]} {
      set ::netlist_driver($net) [list $inst $pin]
    } else {
      lappend ::netlist_loads($net) [list $inst $pin]
    }
  }
}
utl::info FLW 802 "patched netlist: [array size ::netlist_type] instances, [array size ::netlist_driver] driven nets"
step_done "netlist read"

proc netlist_master {inst} {
  [ord::get_db] findMaster $::netlist_type($inst)
}

proc is_sequential {master} {
  expr {$master ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

proc is_clock_gate {master} {
  expr {$master ne "NULL" && [$master findMTerm GATE] ne "NULL"}
}

proc netlist_net {inst pin} {
  foreach {name net} $::netlist_pins($inst) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}

# NEW REGISTERS
# A register is found by its name, or by the name of its output net where synthesis gave it
# none. A register of the patched netlist that the database lacks is new.
proc database_register {inst} {
  set block [ord::get_db_block]
  set found [$block findInst $inst]
  if {$found ne "NULL" || ![regexp {^_\d+_$} $inst]} {
    return $found
  }
  set net [$block findNet [netlist_net $inst Q]]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [driver_iterm $net]
  if {$driver ne "" && [is_sequential [[$driver getInst] getMaster]]} {
    return [$driver getInst]
  }
  return NULL
}

set new_registers {}
set kept_registers 0
foreach inst [lsort -dictionary [array names ::netlist_type]] {
  set master [netlist_master $inst]
  if {![is_sequential $master] || [is_clock_gate $master]} continue
  if {[database_register $inst] eq "NULL"} {
    lappend new_registers $inst
  } else {
    incr kept_registers
  }
}
utl::info FLW 803 "[llength $new_registers] new registers, $kept_registers found in the database"
if {[llength $new_registers] == 0} {
  utl::error FLW 804 "the patched netlist has no register that the database lacks"
}

# CHANGED ENDPOINTS
# Logic is followed forward from the new registers to the next register, macro or port.
proc forward_endpoints {start} {
  set found {}
  set frontier [list $start]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net] || ![info exists ::netlist_loads($net)]} continue
      dict set seen $net 1
      foreach load $::netlist_loads($net) {
        lassign $load inst pin
        set master [netlist_master $inst]
        if {$master eq "NULL" || [is_sequential $master] || [$master getType] ne "CORE"} {
          lappend found $load
          continue
        }
        foreach {out_pin out_net} $::netlist_pins($inst) {
          if {[netlist_output $inst $out_pin]} {
            lappend next $out_net
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set new_register_set [dict create]
foreach inst $new_registers {
  dict set new_register_set $inst 1
}
set macro_endpoints {}
set register_endpoints {}
foreach inst $new_registers {
  foreach endpoint [forward_endpoints [netlist_net $inst Q]] {
    lassign $endpoint load pin
    if {[dict exists $new_register_set $load]} continue
    set db_inst [$block findInst $load]
    if {$db_inst eq "NULL" && [is_sequential [netlist_master $load]]} {
      set db_inst [database_register $load]
    }
    if {$db_inst eq "NULL"} {
      utl::error FLW 805 "new logic reaches $load/$pin, which is not in the database"
    }
    if {[$db_inst isBlock]} {
      lappend macro_endpoints $endpoint
    } elseif {[is_sequential [$db_inst getMaster]]} {
      lappend register_endpoints $endpoint
    } else {
      utl::error FLW 806 "new logic reaches $load/$pin, neither a macro nor a register"
    }
  }
}
set macro_endpoints [lsort -unique $macro_endpoints]
set register_endpoints [lsort -unique $register_endpoints]
utl::info FLW 807 "changed endpoints: [llength $macro_endpoints] macro pins, [llength $register_endpoints] register pins"

# STATE BEFORE
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[signal_net $net]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# A net whose pins differ from the start, or that the start lacks, is changed.
proc changed_nets {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} continue
    set name [$net getName]
    if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
      lappend result $net
    }
  }
  return $result
}

# TIMING BEFORE
# With both corners in one session, out_clk takes the slow corner's latency up to its divider at
# the fast corner too, so the hold figures of mode func leave the output ports out, as sign-off
# times each corner alone.
proc count_ends {scene} {
  llength [find_timing_paths -path_delay max -scenes $scene -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]
}

proc hold_figures {mode} {
  set worst ""
  set ends 0
  foreach path [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1000 \
    -endpoint_path_count 1] {
    if {$mode eq "func" && [[get_property $path endpoint] is_top_level_port]} continue
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst [format %.3f $slack]
    }
    if {$slack < 0.0} {
      incr ends
    }
  }
  list $worst $ends
}

proc report_mode {when mode stem} {
  load_mode $mode
  read_corners $stem
  set slow [sta::find_scene slow]
  dict set ::figures $when $mode setup [format %.3f [expr {[sta::worst_slack_scene $slow max] * 1e9}]]
  dict set ::figures $when $mode tns [format %.2f [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
  dict set ::figures $when $mode setup_ends [count_ends slow]
  lassign [hold_figures $mode] hold hold_ends
  dict set ::figures $when $mode hold $hold
  dict set ::figures $when $mode hold_ends $hold_ends
  utl::info FLW 836 "$when, mode $mode: [dict get $::figures $when $mode]"
}

# Extraction rewrites the routed wires in an order that the detailed router later reads as
# non-orthogonal path ends at SRAM and pad pins (DRT-1010), so the start is extracted and timed
# in a session of its own, with SIMCOE_BF_ECO_STEP set to before.
define_process_corner -ext_model_index 0 X
set figures_file $::env(OBJECTS_DIR)/mask_eco/before_figures.tcl
if {[env_var_equals SIMCOE_BF_ECO_STEP before]} {
  extract_corners before
  set ::figures [dict create]
  foreach mode {shift func flow} {
    report_mode before $mode before
  }
  set file [open $figures_file w]
  puts $file [list set ::figures $::figures]
  close $file
  step_done "extraction and timing before"

  # MARGINS OF THE START
  # The change's wires couple into frozen nets that they pass. In mask ECO run 2 that cost the
  # start's closest path (u_env.input_im[2] to u_env.abs_im[32], +0.019 ns) 21 ps, and bank
  # 5's A_DOUT[20] rose from 62.5 to 72.5 fF against the SRAM's 64 fF. Two lists are
  # therefore written here, from the start's own extraction at the slow corner in mode func:
  # - a weak driver (size 1 or 2) on a path with under 0.35 ns of setup slack whose net carries
  #   over 40 fF gets a buffer beside it, since such a stage is the path's longest. In mask ECO
  #   run 3, which took paths under 0.1 ns, u_snap_write.partial_high[17] went from +0.319 to
  #   +0.021 ns, through u_snap_write.factor[10], whose buffered net the router took from 129
  #   to 165 fF;
  # - an SRAM output whose net carries over 48 fF (three quarters of the pin's limit) gets a
  #   buffer beside the pin, which the read paths' slack of over 1.2 ns allows. The incremental
  #   router also reroutes frozen nets that it passes: in mask ECO run 3, which buffered only
  #   bank outputs over 56 fF, bank 1's A_DOUT[17] went from 52.5 to 66.5 fF by sign-off, its
  #   net's coupling from 16 to 35 fF, and other SRAM output nets gained up to 11 fF.
  load_mode func
  read_corners before
  proc slow_cap {pin} {
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects $pin]]
    set text [sta::redirect_string_end]
    # The timer gives a range (min-max) where a load pin has one in the Liberty, and a single
    # value otherwise; the upper end is taken.
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      utl::error FLW 861 "no capacitance for [get_full_name $pin]: $text"
    }
    return [expr {$high ne "" ? $high : $low}]
  }
  set setup_drivers [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0.35 -group_path_count 10000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || ![regexp {_[12]$} $master]} continue
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [drives_macro $net]} continue
      set cap [slow_cap $pin]
      if {$cap > 0.040} {
        dict set setup_drivers [list [$inst getName] [[$iterm getMTerm] getName]] \
          [format "%.3f ns, %.1f fF" [get_property $path slack] [expr {$cap * 1000}]]
      }
    }
  }
  set sram_outputs [dict create]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set cap [slow_cap [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      if {$cap > 0.048} {
        dict set sram_outputs [list [$inst getName] [[$iterm getMTerm] getName]] [format "%.1f fF" [expr {$cap * 1000}]]
      }
    }
  }
  # An SRAM input whose slew is over 0.45 ns (three quarters of the pins' 0.595 ns) gets a buffer
  # beside it where its net stays frozen, since the change's wires couple into the nets that they
  # pass. In mask ECO run 8 bank 4's A_ADDR[5] went from 0.544 to 0.62 ns. Only pins with 0.3 ns
  # of setup slack are taken, for the buffer's delay.
  set sram_inputs [dict create]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name eq "A_CLK"} continue
      set pin [get_pins [$inst getName]/$name]
      set slew [get_property $pin slew_max]
      if {$slew > 0.45 && [get_property $pin slack_max] > 0.3} {
        dict set sram_inputs [list [$inst getName] $name] [format "%.3f ns" $slew]
      }
    }
  }
  dict for {pin why} $setup_drivers {
    utl::info FLW 862 "setup margin: [join $pin /] ($why)"
  }
  dict for {pin why} $sram_inputs {
    utl::info FLW 871 "SRAM input: [join $pin /] ($why)"
  }
  dict for {pin why} $sram_outputs {
    utl::info FLW 863 "SRAM output: [join $pin /] ($why)"
  }
  set file [open $figures_file a]
  puts $file [list set ::setup_drivers $setup_drivers]
  puts $file [list set ::sram_outputs $sram_outputs]
  puts $file [list set ::sram_inputs $sram_inputs]
  close $file
  step_done "margins of the start"
  exit
}
foreach corner {slow fast} {
  if {![file exists $::env(OBJECTS_DIR)/mask_eco/before_$corner.spef]} {
    utl::error FLW 843 "no extraction of the start, run with SIMCOE_BF_ECO_STEP=before first"
  }
}
source $figures_file

# The incremental router follows every change from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -start_incremental
step_done "state before"

# NEW OBJECTS
set ::added_insts {}
set ::eco_count 0
proc create_inst {master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 808 "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    set name "${name}_[incr ::eco_count]"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend ::added_insts $inst
  return $inst
}

proc create_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    set name "${name}_[incr ::eco_count]"
  }
  odb::dbNet_create $block $name
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 809 "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Where a new cell goes is decided later. Until then it keeps the point of the endpoint that
# it was copied for.
set ::targets [dict create]
proc set_target {inst xy} {
  dict set ::targets [$inst getName] $xy
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# NEW REGISTERS CREATED
# Every new register is created as the scan twin of the patched netlist's flop. It goes near
# the registers that share its clock in the database, or else near the register that feeds it.
set ::new_register_insts [dict create]
set ::copied [dict create]
foreach name $new_registers {
  set type $::netlist_type($name)
  if {![regexp {^sg13g2_(.*)$} $type -> base] || [$db findMaster sg13g2_s$base] eq "NULL"} {
    utl::error FLW 810 "$name: no scan twin of $type"
  }
  set inst [create_inst sg13g2_s$base $name]
  if {[$inst getName] ne $name} {
    utl::error FLW 811 "register name $name is taken in the database"
  }
  dict set ::new_register_insts $name $inst
  connect $inst Q [create_net [netlist_net $name Q]]
  dict set ::copied [netlist_net $name Q] [[$inst findITerm Q] getNet]

  set neighbours {}
  foreach load $::netlist_loads([netlist_net $name CLK]) {
    if {[lsearch -exact $new_registers [lindex $load 0]] >= 0} continue
    set other [database_register [lindex $load 0]]
    if {$other ne "NULL"} {
      lappend neighbours [iterm_xy [$other findITerm CLK]]
    }
  }
  if {[llength $neighbours] == 0} {
    set driver [database_register [lindex $::netlist_driver([netlist_net $name D]) 0]]
    if {$driver eq "NULL"} {
      utl::error FLW 812 "$name has neither a clock neighbour nor a register at D in the database"
    }
    lappend neighbours [iterm_xy [$driver findITerm Q]]
  }
  set_target $inst [centroid $neighbours]
}

# CONE COPY
# Gates are copied from the patched netlist, and its buffers are left to repair. A net that
# comes from a register, a macro, a wrapper or a port is a boundary, whose new loads are joined
# to the database further down. Clock pins are joined apart from other pins.
set ::boundary [dict create]
set ::clock_requests {}

proc copy_name {prefix name} {
  regsub -all {[^A-Za-z0-9]+} $name "_" name
  return "$prefix[string trim $name _]"
}

proc new_gate {inst} {
  set master [netlist_master $inst]
  if {![is_clock_gate $master]} {
    return 0
  }
  foreach load $::netlist_loads([netlist_net $inst GCLK]) {
    if {![dict exists $::new_register_insts [lindex $load 0]]} {
      return 0
    }
  }
  return 1
}

proc drive_pin {iterm net target {preferred ""}} {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    if {![dict exists $::copied $net] && [info exists ::netlist_driver($net)]
        && [new_gate [lindex $::netlist_driver($net) 0]]} {
      copy_net $net $target ""
    }
    if {[dict exists $::copied $net]} {
      $iterm connect [dict get $::copied $net]
    } else {
      lappend ::clock_requests [list $net $iterm $target]
    }
    return
  }
  set source [copy_net $net $target $preferred]
  if {[lindex $source 0] eq "boundary"} {
    dict lappend ::boundary [lindex $source 1] [list $iterm $target $preferred]
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $source
}

proc copy_net {net target preferred} {
  if {[dict exists $::copied $net]} {
    return [dict get $::copied $net]
  }
  if {![info exists ::netlist_driver($net)]} {
    return [list boundary $net]
  }
  lassign $::netlist_driver($net) inst pin
  set master [netlist_master $inst]
  if {[new_gate $inst]} {
    set gate [create_inst [$master getName] [copy_name eco_mask_gate_ $inst]]
    set_target $gate $target
    set output [create_net [copy_name eco_mask_gclk_ $net]]
    $output setSigType CLOCK
    connect $gate GCLK $output
    dict set ::copied $net $output
    foreach {input value} $::netlist_pins($inst) {
      if {$input ne $pin} {
        drive_pin [$gate findITerm $input] $value $target
      }
    }
    return $output
  }
  if {$master eq "NULL" || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [is_sequential $master]} {
    return [list boundary $net]
  }
  if {[is_buffer $master]} {
    return [copy_net [netlist_net $inst A] $target $preferred]
  }
  # Synthesis keeps one tie cell of each kind, so each load gets its own copy.
  set tie [expr {[$master findMTerm L_HI] ne "NULL" || [$master findMTerm L_LO] ne "NULL"}]
  set copy [create_inst [$master getName] [copy_name eco_mask_ $inst]]
  set_target $copy $target
  if {[string index $net 0] eq "_"} {
    set output [create_net [copy_name eco_mask_net_ $net]]
  } else {
    set output [create_net $net]
  }
  connect $copy $pin $output
  if {$tie} {
    return $output
  }
  dict set ::copied $net $output
  foreach {input value} $::netlist_pins($inst) {
    if {$input ne $pin} {
      drive_pin [$copy findITerm $input] $value $target $preferred
    }
  }
  return $output
}

dict for {name inst} $::new_register_insts {
  set target [dict get $::targets $name]
  foreach {pin net} $::netlist_pins($name) {
    if {$pin ne "Q"} {
      drive_pin [$inst findITerm $pin] $net $target
    }
  }
}

# The SRAM data pins keep the net that they had as the input of their new gate, so that its
# hold delay cells stay in the path. Where a merged flop reaches some of its pins through a
# buffer, the gate takes the buffered net, because a net left with no load would take a frozen
# cell with it. The SRAM pins' diodes are no such load, since they follow their pins.
set gate_input [dict create]
foreach endpoint $macro_endpoints {
  lassign $endpoint name pin
  set old [[[$block findInst $name] findITerm $pin] getNet]
  set other_loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock] &&
        [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr other_loads
    }
  }
  set key [netlist_net $name $pin]
  if {![dict exists $gate_input $key] || $other_loads == 0} {
    dict set gate_input $key $old
  }
}

set cut_nets {}
foreach endpoint $macro_endpoints {
  lassign $endpoint name pin
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  set target [iterm_xy $iterm]
  set source [copy_net [netlist_net $name $pin] $target [dict get $gate_input [netlist_net $name $pin]]]
  if {[lindex $source 0] eq "boundary"} {
    dict lappend ::boundary [lindex $source 1] [list $iterm $target $old]
  } elseif {$source ne $old} {
    $iterm disconnect
    $iterm connect $source
    lappend cut_nets $old
  }
}

# A zeroing gate that serves the SRAM pins of a merged flop drives up to four pins, so it gets
# the next drive strength to keep the data pins' slew within their limit.
foreach endpoint $macro_endpoints {
  lassign $endpoint name pin
  set net [[[$block findInst $name] findITerm $pin] getNet]
  set driver [driver_iterm $net]
  if {$driver eq "" || [load_count $net] < 2} continue
  set gate [$driver getInst]
  if {[regexp {^(sg13g2_\w+)_1$} [[$gate getMaster] getName] -> base] && [$db findMaster ${base}_2] ne "NULL"} {
    $gate swapMaster [$db findMaster ${base}_2]
  }
}
step_done "cone copy"

# READ-BACK
# The frozen read mux gives 0 at 0x00A and 0x00B, so each bit of the read word takes
# (select & word bit) | old D. A copy of the patched read mux would replace about 600 placed
# gates for the same function.
set read_address [dict create]
foreach name [array names ::netlist_type] {
  if {[regexp {^u_ctrl\.u_spi\.read_addr\\\[(\d+)\\\]} $name -> bit]} {
    dict set read_address $bit [netlist_net $name Q]
  }
}
set mask_bits [dict create]
dict for {name inst} $::new_register_insts {
  if {[regexp {^u_ctrl\.element_mask\\\[(\d+)\\\]} $name -> bit]} {
    dict set mask_bits $bit [[$inst findITerm Q] getNet]
  }
}
if {[dict size $read_address] != 10 || [dict size $mask_bits] != 64} {
  utl::error FLW 813 "read-back needs read_addr\[9:0\] and element_mask\[63:0\]: found [dict size $read_address] and [dict size $mask_bits]"
}

# An input is either a net of the patched netlist or, after "-net", a database net.
proc read_gate {master name inputs target} {
  set inst [create_inst $master $name]
  set_target $inst $target
  foreach {pin source} $inputs {
    if {[lindex $source 0] eq "-net"} {
      connect $inst $pin [lindex $source 1]
    } else {
      drive_pin [$inst findITerm $pin] $source $target
    }
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set net [create_net "${name}_out"]
      connect $inst [$mterm getName] $net
      return $net
    }
  }
}

# The mux and the OR of each bit stay at the read word's D pin, since the read path is short.
set ::anchored [dict create]
set points {}
foreach endpoint $register_endpoints {
  lassign $endpoint name pin
  lappend points [iterm_xy [[database_register $name] findITerm $pin]]
}
set read_target [centroid $points]
# read_addr[9:1] == 0x005: bits 3 and 1 set, the others clear
set address_high [read_gate sg13g2_nor4_1 eco_mask_read_high [list A [dict get $read_address 9] \
  B [dict get $read_address 8] C [dict get $read_address 7] D [dict get $read_address 6]] $read_target]
set address_middle [read_gate sg13g2_nor3_1 eco_mask_read_middle [list A [dict get $read_address 5] \
  B [dict get $read_address 4] C [dict get $read_address 2]] $read_target]
set address_low [read_gate sg13g2_and2_1 eco_mask_read_low [list A [dict get $read_address 3] \
  B [dict get $read_address 1]] $read_target]
set select [read_gate sg13g2_and3_1 eco_mask_read_select [list A [list -net $address_high] \
  B [list -net $address_middle] C [list -net $address_low]] $read_target]

foreach endpoint $register_endpoints {
  lassign $endpoint name pin
  if {$pin ne "D" || ![regexp {^u_ctrl\.read_data\\\[(\d+)\\\]} $name -> bit]} {
    utl::error FLW 814 "new logic reaches $name/$pin, which the read-back does not cover"
  }
  set iterm [[database_register $name] findITerm D]
  set old [$iterm getNet]
  set target [iterm_xy $iterm]
  dict set ::anchored eco_mask_read_word_$bit 1
  dict set ::anchored eco_mask_read_data_$bit 1
  set word [read_gate sg13g2_mux2_1 eco_mask_read_word_$bit [list A0 [list -net [dict get $mask_bits $bit]] \
    A1 [list -net [dict get $mask_bits [expr {$bit + 32}]]] S [dict get $read_address 0]] $target]
  set data [read_gate sg13g2_a21o_1 eco_mask_read_data_$bit [list A1 [list -net $select] A2 [list -net $word] \
    B1 [list -net $old]] $target]
  $iterm disconnect
  $iterm connect $data
}
step_done "read-back"

# BOUNDARY NETS
# A boundary net's new loads join the database net that carries it, or a buffered copy of that
# net near them with a free fanout slot. Where more than eight new loads lie together, they get
# a buffer of their own, fed from the strongest buffer of the copy tree near them that has a
# free slot.
proc database_source {net} {
  set block [ord::get_db_block]
  if {[info exists ::netlist_driver($net)]} {
    lassign $::netlist_driver($net) inst pin
    set found [database_register $inst]
    if {$found eq "NULL"} {
      set found [$block findInst $inst]
    }
    if {$found ne "NULL" && [$found findITerm $pin] ne "NULL" && [[$found findITerm $pin] getNet] ne "NULL"} {
      return [[$found findITerm $pin] getNet]
    }
  }
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    utl::error FLW 815 "no database net carries $net"
  }
  return $found
}

proc driver_xy {net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    foreach iterm [$net getITerms] {
      return [iterm_xy $iterm]
    }
    return {0 0}
  }
  iterm_xy $driver
}

# Nets reached from the source through buffers and delay cells. Each entry holds the net, its
# driver's drive strength (0 for the source and for delay cells) and its driver's place.
proc copy_tree {root} {
  set tree [list [list $root 0 [driver_xy $root]]]
  set frontier [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $frontier] && [llength $tree] < 5000} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer [$inst getMaster]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
        dict set seen [$output getName] 1
        set strength 0
        regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> strength
        lappend tree [list $output $strength [iterm_xy [$inst findITerm X]]]
        lappend next $output
      }
    }
    set frontier $next
  }
  return $tree
}

# Delay cells are left out, because their nets are late by design.
proc buffered_copies {tree} {
  set candidates {}
  foreach entry $tree {
    lassign $entry net strength xy
    if {$strength > 0 || $net eq [lindex $tree 0 0]} {
      lappend candidates [list $net $xy]
    }
  }
  return $candidates
}

# A net is as near as its nearest pin, so that a new load joins a net where it already passes.
proc net_distance {net target} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set distance [distance [iterm_xy $iterm] $target]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc nearest_copy {candidates target} {
  set best ""
  set best_distance 0
  set full ""
  set full_distance 0
  foreach candidate $candidates {
    lassign $candidate net xy
    set distance [net_distance $net $target]
    if {[free_slot $net] && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
    if {$full eq "" || $distance < $full_distance} {
      set full $net
      set full_distance $distance
    }
  }
  if {$best ne "" && $best_distance < [ord::microns_to_dbu 200.0]} {
    return $best
  }
  return $full
}

# Groups of at most eight sinks, each list halved along its longer side.
proc split_groups {sinks} {
  if {[llength $sinks] <= 8} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 1 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex $a 1 $index] - [lindex $b 1 $index]}
  }} $index] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}

# Where every copy of a source has its eight loads, the new tap takes over one frozen scan data
# pin, the nearest to the new loads, so that the source keeps eight. A scan data pin is captured
# only in shift, where the hop has over 30 ns of setup, so the tap's delay costs nothing. In mask
# ECO run 7 the tap on u_ctrl.u_coef.wdata[21] was its ninth load. The start's timing is not
# read here: read_spef on the half-changed netlist stopped a trial of mask ECO run 11 in malloc.
proc spare_load {net target} {
  set ranked {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SCD"} continue
    lappend ranked [list $iterm [distance [iterm_xy $iterm] $target]]
  }
  if {[llength $ranked] == 0} {
    return ""
  }
  lindex [lsort -integer -index 1 $ranked] 0 0
}

# A tap buffer takes the strongest copy near the loads that has a free slot.
set ::tap_count 0
proc tap_group {net tree group master} {
  set target [centroid [lmap request $group { lindex $request 1 }]]
  set ranked {}
  foreach candidate [buffered_copies $tree] {
    lassign $candidate candidate_net xy
    set strength 0
    set driver [driver_iterm $candidate_net]
    if {$driver ne ""} {
      regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> strength
    }
    # A full net comes last, and beyond 300 um only the distance counts.
    set distance [net_distance $candidate_net $target]
    set far [expr {$distance > [ord::microns_to_dbu 300.0]}]
    set full [expr {![free_slot $candidate_net]}]
    lappend ranked [list $candidate_net $full $far [expr {$far ? 0 : -$strength}] $distance]
  }
  foreach index {4 3 2 1} {
    set ranked [lsort -integer -index $index $ranked]
  }
  set tap [lindex $ranked 0 0]
  set buffer [create_inst $master eco_mask_tap_$::tap_count]
  # With no free copy within 300 um, the tap stands beside the source register, so that the
  # frozen net gains a stub and the long wire is a new net that repair can buffer. A source with
  # eight loads already gives the place to the nearest copy with a free slot, however far: in
  # mask ECO run 1 a tap on u_snap_write.word_element[3] gave it a fanout of 9.
  if {[lindex $ranked 0 1] || [lindex $ranked 0 2]} {
    set tap [lindex $tree 0 0]
    if {[load_count $tap] >= 8} {
      foreach entry $ranked {
        if {![lindex $entry 1]} {
          set tap [lindex $entry 0]
          break
        }
      }
      if {[load_count $tap] >= 8} {
        set spare [spare_load $tap $target]
        if {$spare eq ""} {
          utl::warn FLW 855 "no copy of $net has a free slot for [$buffer getName]"
        } else {
          utl::info FLW 868 "[[$spare getInst] getName]/[[$spare getMTerm] getName] moves from\
            [$tap getName] to [$buffer getName], which takes its slot"
          $spare disconnect
          lappend group [list $spare [iterm_xy $spare] ""]
        }
      }
    }
    set target [driver_xy $tap]
    dict set ::anchored [$buffer getName] 1
  }
  utl::info FLW 818 "[llength $group] loads of $net on [$buffer getName], fed from [$tap getName]\
    ([[[[driver_iterm $tap] getInst] getMaster] getName])"
  set_target $buffer $target
  connect $buffer A $tap
  set output [create_net eco_mask_tap_net_$::tap_count]
  connect $buffer X $output
  incr ::tap_count
  if {[llength $group] <= 8} {
    foreach request $group {
      [lindex $request 0] connect $output
    }
    return
  }

  # Over eight loads, the tap feeds leaf buffers of at most eight loads each. Left to
  # repair_design, the reset tap of route run 5 got a chain of five buf_1 and missed recovery on
  # the mask words by 0.175 ns.
  foreach leaf [split_groups $group] {
    set leaf_buffer [create_inst sg13g2_buf_4 eco_mask_tap_$::tap_count]
    set leaf_net [create_net eco_mask_tap_net_$::tap_count]
    incr ::tap_count
    connect $leaf_buffer A $output
    connect $leaf_buffer X $leaf_net
    set_target $leaf_buffer [centroid [lmap request $leaf { lindex $request 1 }]]
    foreach request $leaf {
      [lindex $request 0] connect $leaf_net
    }
  }
}

set group_span [ord::microns_to_dbu 200.0]
dict for {net requests} $::boundary {
  set tree [copy_tree [database_source $net]]
  set tree_nets [lmap entry $tree { lindex $entry 0 }]
  set groups {}
  foreach request $requests {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[distance [lindex $groups $index 0 1] [lindex $request 1]] < $group_span} {
        lset groups $index [concat [lindex $groups $index] [list $request]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $request]
    }
  }
  foreach group $groups {
    if {[llength $group] > 8} {
      tap_group $net $tree $group sg13g2_buf_8
      continue
    }
    # A load that finds no copy with a free slot near it goes through a tap of its own group.
    set overflow {}
    foreach request $group {
      lassign $request iterm target preferred
      if {$preferred ne "" && [lsearch -exact $tree_nets $preferred] >= 0} {
        $iterm connect $preferred
        continue
      }
      set copy [nearest_copy [buffered_copies $tree] $target]
      if {[free_slot $copy] && [net_distance $copy $target] < [ord::microns_to_dbu 200.0]} {
        $iterm connect $copy
      } else {
        lappend overflow $request
      }
    }
    if {[llength $overflow]} {
      tap_group $net $tree $overflow sg13g2_buf_4
    }
  }
}

# BANK CHANNELS
# Channel S lies between banks 6,7 and 4,5, channel N between banks 2,3 and 0,1. The middle of
# each is held by a hard blockage across the tower as room for this change. Its rows and rails
# run on under the blockage, so only the blockage is removed.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\\[(\d+)\\\]\.u_bank\.u_sram\.u_macro$} [$inst getName] -> index]} {
    dict set banks $index [$inst getBBox]
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 819 "found [dict size $banks] bank SRAMs"
}
set tower_x [[dict get $banks 6] xMin]
set tower_x2 [[dict get $banks 1] xMax]
set middles [dict create]
foreach {channel below above} {S 6 4 N 2 0} {
  set y1 [[dict get $banks $below] yMax]
  set y2 [[dict get $banks $above] yMin]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMin] > $tower_x || [$box xMax] < $tower_x2
        || [$box yMin] < $y1 || [$box yMax] > $y2} continue
    dict set middles $channel [list $tower_x [$box yMin] $tower_x2 [$box yMax] $y1 $y2]
    odb::dbBlockage_destroy $blockage
  }
}
if {[dict size $middles] != 2} {
  utl::error FLW 820 "channel blockages found for [dict keys $middles], S and N expected"
}
foreach channel {S N} {
  lassign [dict get $middles $channel] x1 y1 x2 y2
  utl::info FLW 849 "channel $channel middle [ord::dbu_to_microns $y1] to [ord::dbu_to_microns $y2] um"
}

# KEEP-OUT
# Where channel S opens into the crossbar hub, at the north-east corner of bank 7, the detailed
# router could not clear the changed nets on route run 3, and its repair there rerouted hundreds
# of frozen nets. No new cell or antenna diode goes into that corner.
set corner_x [[dict get $banks 7] xMax]
set corner_y [[dict get $banks 7] yMax]
set keep_out [list [expr {$corner_x - [ord::microns_to_dbu 50.0]}] [expr {$corner_y - [ord::microns_to_dbu 6.0]}] \
  [expr {$corner_x + [ord::microns_to_dbu 60.0]}] [expr {$corner_y + [ord::microns_to_dbu 50.0]}]]

# The blockage stands only while new cells are legalized, because frozen cells lie under it.
proc place_new_cells {} {
  lassign $::keep_out x1 y1 x2 y2
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  detailed_placement
  odb::dbBlockage_destroy $blockage
}

# GATED CLOCKS
# A gate stands at the register nearest the centroid of its registers, and drives one strong
# buffer beside it, since the gate itself is weak. That buffer feeds leaf buffers of at most
# eight registers each, the groups halved along their longer side. A bare centroid can fall on
# an SRAM, which would leave the gate and its buffer on either side of it.
proc nearest_point {points} {
  set centre [centroid $points]
  set best ""
  foreach point $points {
    if {$best eq "" || [distance $point $centre] < [distance $best $centre]} {
      set best $point
    }
  }
  return $best
}


set leaf_count 0
foreach inst $::added_insts {
  if {![is_clock_gate [$inst getMaster]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [dict get $::targets [[$iterm getInst] getName]]]
    }
  }
  set centre [nearest_point [lmap sink $sinks { lindex $sink 1 }]]
  set_target $inst $centre
  dict set ::anchored [$inst getName] 1
  if {[llength $sinks] <= 8} continue
  set root [create_inst sg13g2_buf_16 eco_mask_clkroot_$leaf_count]
  set trunk [create_net eco_mask_clktrunk_$leaf_count]
  $trunk setSigType CLOCK
  connect $root A $gated
  connect $root X $trunk
  set_target $root $centre
  dict set ::anchored [$root getName] 1
  foreach group [split_groups $sinks] {
    set buffer [create_inst sg13g2_buf_8 eco_mask_clkbuf_$leaf_count]
    set leaf [create_net eco_mask_clknet_$leaf_count]
    $leaf setSigType CLOCK
    connect $buffer A $trunk
    connect $buffer X $leaf
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    set_target $buffer [nearest_point [lmap sink $group { lindex $sink 1 }]]
    dict set ::anchored [$buffer getName] 1
    incr leaf_count
  }
}

# CLOCK PINS
# A new register or gate goes on the leaf of its clock that is nearest and has a free slot, and
# on none with a pin at bank 7's corner where another leaf serves, since the leaf is routed again.
proc in_keep_out {net} {
  lassign $::keep_out x1 y1 x2 y2
  foreach iterm [$net getITerms] {
    lassign [iterm_xy $iterm] x y
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# A leaf whose sinks reach more than 250 um from its driver is already near the clock slew
# limit: in mask ECO run 2's first build, g_bank[5].u_bank.access_mask joined
# clknet_2_0_0__14135_, whose sinks reach 460 um, and three of its registers went to 176 ps at
# the typical corner. Such a leaf takes a new register only when no other serves.
set ::leaf_span [ord::microns_to_dbu 250.0]
set ::clock_twins 0
set ::clock_taps 0
proc leaf_reach {net} {
  set origin [driver_xy $net]
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set reach [expr {max($reach, [distance [iterm_xy $iterm] $origin])}]
    }
  }
  return $reach
}

foreach request $::clock_requests {
  lassign $request net iterm
  set target [dict get $::targets [[$iterm getInst] getName]]
  set leaves [dict create]
  foreach load $::netlist_loads($net) {
    lassign $load name pin
    if {$pin ne "CLK"} continue
    set other [database_register $name]
    if {$other eq "NULL"} continue
    set leaf [[$other findITerm CLK] getNet]
    if {$leaf ne "NULL"} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  if {[dict size $leaves] == 0} {
    utl::error FLW 816 "no leaf of $net in the database for [[$iterm getInst] getName]"
  }
  set candidates {}
  set outside {}
  set compact {}
  dict for {name leaf} $leaves {
    lappend candidates [list $leaf [driver_xy $leaf]]
    if {![in_keep_out $leaf]} {
      lappend outside [list $leaf [driver_xy $leaf]]
      if {[leaf_reach $leaf] <= $::leaf_span} {
        lappend compact [list $leaf [driver_xy $leaf]]
      }
    }
  }
  # A compact leaf with a free slot within 200 um takes the register. Otherwise the nearest
  # compact leaf with a free slot drives a buffer at its sink nearest the register, and the buffer
  # drives the register, so that only a leaf is routed again. A clock net above the leaves that
  # is routed again moves the clock of every register below it: in mask ECO run 11 a twin of a
  # leaf driver on clknet_1_1_0__14267_ brought bank 7's access_data registers 0.145 ns earlier at
  # the fast corner, and the hops behind the twins took about 70 delay cells. Where no such leaf
  # exists, the register gets a twin of the nearest leaf's driver beside it, on the driver's input
  # net, so that its clock pin sees a short wire at the leaf's depth in the tree.
  set chosen ""
  if {[llength $compact]} {
    set near [nearest_copy $compact $target]
    if {[load_count $near] < 8 && [net_distance $near $target] < [ord::microns_to_dbu 200.0]} {
      set chosen $near
    }
  }
  set free {}
  foreach candidate $compact {
    if {[free_slot [lindex $candidate 0]]} {
      lappend free $candidate
    }
  }
  if {$chosen eq "" && [llength $free]} {
    set near [nearest_copy $free $target]
    set sink ""
    foreach load [$near getITerms] {
      if {[$load isInputSignal] && ($sink eq "" || [distance [iterm_xy $load] $target] < [distance [iterm_xy $sink] $target])} {
        set sink $load
      }
    }
    set buffer [create_inst sg13g2_buf_8 eco_mask_clktap_$::clock_taps]
    set tap_net [create_net eco_mask_clktap_net_$::clock_taps]
    $tap_net setSigType CLOCK
    connect $buffer A $near
    connect $buffer X $tap_net
    set_target $buffer [iterm_xy $sink]
    dict set ::anchored [$buffer getName] 1
    set chosen $tap_net
    # A register more than 200 um from the leaf gets a second buf_8 beside it, because the long
    # wire alone leaves its clock pin slow: in mask ECO run 13 the tap 345 um from bank 5's
    # access_mask gave that pin 229 ps of slew at the typical corner against 150 ps.
    if {[distance [iterm_xy $sink] $target] > [ord::microns_to_dbu 200.0]} {
      set far [create_inst sg13g2_buf_8 eco_mask_clkfar_$::clock_taps]
      set far_net [create_net eco_mask_clkfar_net_$::clock_taps]
      $far_net setSigType CLOCK
      connect $far A $tap_net
      connect $far X $far_net
      set_target $far $target
      dict set ::anchored [$far getName] 1
      set chosen $far_net
    }
    incr ::clock_taps
    utl::info FLW 875 "[$buffer getName] on leaf [$near getName] for [[$iterm getInst] getName],\
      [format %.0f [ord::dbu_to_microns [net_distance $near $target]]] um away"
  }
  if {$chosen eq ""} {
    set pool [expr {[llength $outside] ? $outside : $candidates}]
    set near [nearest_copy $pool $target]
    set driver [driver_iterm $near]
    set twin_input ""
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
      set twin_input [[[$driver getInst] findITerm A] getNet]
    }
    if {$twin_input ne "" && $twin_input ne "NULL" && [load_count $twin_input] < 8} {
      set twin [create_inst [[[$driver getInst] getMaster] getName] eco_mask_clktwin_$::clock_twins]
      set twin_net [create_net eco_mask_clktwin_net_$::clock_twins]
      $twin_net setSigType CLOCK
      connect $twin A $twin_input
      connect $twin X $twin_net
      set_target $twin $target
      dict set ::anchored [$twin getName] 1
      incr ::clock_twins
      set chosen $twin_net
      utl::info FLW 859 "[$twin getName] on [$twin_input getName] for [[$iterm getInst] getName]"
    } else {
      set chosen $near
    }
  }
  $iterm connect $chosen
}

# DEAD GATES
# A cut net left without loads takes its driver with it, back to the first register.
set swept {}
while {[llength $cut_nets]} {
  set next {}
  foreach net $cut_nets {
    if {[load_count $net] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[is_sequential [$inst getMaster]] || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set cut_nets [lsort -unique $next]
}

set added_masters [dict create]
foreach inst $::added_insts {
  dict incr added_masters [[$inst getMaster] getName]
}
utl::info FLW 817 "logic added: [llength $::added_insts] cells ($added_masters), [llength $swept] swept"
step_done "boundary, clock and dead gates"

# SRAM PIN BUFFERS
# A frozen net that gains a load and drives an SRAM pin gets a buffer beside that pin, so that
# the pin's slew no longer depends on the longer net (mask ECO run 2: the coefficient SRAM's
# A_DIN[27] at 0.629 ns against 0.595 ns after a tap joined write_data[27]).
set sram_buffers 0
foreach net [$block getNets] {
  if {![signal_net $net] || ![dict exists $::connections [$net getName]]} continue
  if {[dict get $::connections [$net getName]] eq [net_pins $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set buffer [create_inst sg13g2_buf_4 eco_mask_sram_pin_$sram_buffers]
    set pin_net [create_net eco_mask_sram_pin_net_$sram_buffers]
    $iterm disconnect
    $iterm connect $pin_net
    connect $buffer A $net
    connect $buffer X $pin_net
    set_target $buffer [iterm_xy $iterm]
    dict set ::anchored [$buffer getName] 1
    incr sram_buffers
  }
}
utl::info FLW 860 "$sram_buffers SRAM pins on frozen nets with new loads get a buffer"

# PLACEMENT TARGETS
# A cell copied for an endpoint in a channel stays at its endpoint, in that channel's middle, so
# that the mask mux and the zeroing gates sit at the bank's write port and only the mask bits
# travel. Every other cell is drawn to the centroid of the pins that it connects to, a few
# rounds over. No target stays in the keep-out.
proc region_of {xy} {
  dict for {channel middle} $::middles {
    lassign $middle x1 - x2 - y1 y2
    lassign $xy x y
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 - 10000 && $y <= $y2 + 10000} {
      return $channel
    }
  }
  return ""
}

# A cell at bank 7's corner goes above the keep-out where the channel middle allows, so that its
# wires to the SRAM pins below stay short, and otherwise west of it.
proc clamp {xy channel} {
  lassign $xy x y
  set top ""
  if {$channel ne ""} {
    lassign [dict get $::middles $channel] x1 y1 x2 y2
    set x [expr {min(max($x, $x1 + 5000), $x2 - 5000)}]
    set y [expr {min(max($y, $y1 + 2000), $y2 - 2000)}]
    set top [expr {$y2 - 2000}]
  }
  lassign $::keep_out x1 y1 x2 y2
  if {$x > $x1 - 5000 && $x < $x2 && $y > $y1 - 2000 && $y < $y2 + 2000} {
    if {$top ne "" && $y2 + 2000 <= $top} {
      set y [expr {$y2 + 2000}]
    } else {
      set x [expr {$x1 - 5000}]
    }
  }
  list $x $y
}

# MASK BIT DRIVERS
# Each mask bit runs from ctrl to its bank's mux, up to 1.3 mm. Its register drives the read-back
# and the scan hop beside it, and a buffer of its own drives the long wire, so that no weak gate
# of the mux stands at the far end of it. Loads that end up far from the register outside the
# channels move to that buffer once placed (see FAR MASK BIT LOADS).
set word_buffers 0
set ::bit_buffers [dict create]
dict for {name inst} $::new_register_insts {
  if {![string match u_ctrl.element_mask* $name]} continue
  set output [[$inst findITerm Q] getNet]
  set far {}
  foreach iterm [$output getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $::targets $load] && [region_of [dict get $::targets $load]] ne ""} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue
  set buffer [create_inst sg13g2_buf_4 eco_mask_bit_$word_buffers]
  set long [create_net eco_mask_bit_net_$word_buffers]
  connect $buffer A $output
  connect $buffer X $long
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $long
  }
  set_target $buffer [dict get $::targets $name]
  dict set ::anchored [$buffer getName] 1
  dict set ::bit_buffers $name $buffer
  incr word_buffers
}
utl::info FLW 850 "$word_buffers mask bit buffers"

set regions [dict create]
foreach inst $::added_insts {
  set name [$inst getName]
  dict set regions $name [region_of [dict get $::targets $name]]
  dict set ::targets $name [clamp [dict get $::targets $name] [dict get $regions $name]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $::added_insts {
    set name [$inst getName]
    if {[dict exists $::new_register_insts $name] || [dict exists $::anchored $name]
        || [dict get $regions $name] ne ""} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_net $net]} continue
      set count 0
      foreach other [$net getITerms] {
        if {$other eq $iterm || [incr count] > 16} continue
        set other_name [[$other getInst] getName]
        if {[dict exists $::targets $other_name]} {
          lappend points [dict get $::targets $other_name]
        } else {
          lappend points [iterm_xy $other]
        }
      }
    }
    if {[llength $points]} {
      dict set ::targets $name [clamp [centroid $points] [dict get $regions $name]]
    }
  }
}

# MARGIN BUFFERS
# The drivers, SRAM outputs and SRAM inputs listed from the start (see MARGINS OF THE START) get a
# buf_4 beside their pin, with the pin on a short net of its own, where their net passes within
# 150 um of a new cell. The router routes frozen nets again only near the change: on mask ECO run
# 11, 99% of the 624 frozen nets that it routed again with their pins unchanged had a new cell
# within 148 um of their pins. A driver's buffer drives the frozen net's loads, antenna diodes
# included, and an SRAM input's buffer stands between the frozen net and the pin, where that net
# is not otherwise changed.
set ::change_points [lmap inst $::added_insts { dict get $::targets [$inst getName] }]
set ::change_reach [ord::microns_to_dbu 150.0]
proc near_change {net} {
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  foreach point $::change_points {
    lassign $point x y
    if {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2) <= $::change_reach} {
      return 1
    }
  }
  return 0
}

proc place_margin_buffer {buffer iterm} {
  set xy [iterm_xy $iterm]
  set_target $buffer [clamp $xy [region_of $xy]]
  dict set ::anchored [$buffer getName] 1
}

set input_buffers 0
dict for {pin why} $::sram_inputs {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::connections [$net getName]]
      || [dict get $::connections [$net getName]] ne [net_pins $net] || ![near_change $net]} continue
  set buffer [create_inst sg13g2_buf_4 eco_mask_sram_in_$input_buffers]
  set pin_net [create_net eco_mask_sram_in_net_$input_buffers]
  $iterm disconnect
  $iterm connect $pin_net
  connect $buffer A $net
  connect $buffer X $pin_net
  place_margin_buffer $buffer $iterm
  incr input_buffers
}
utl::info FLW 873 "$input_buffers of [dict size $::sram_inputs] SRAM inputs near their slew limit get a buffer"

proc buffer_driver {iterm stem index} {
  set net [$iterm getNet]
  set buffer [create_inst sg13g2_buf_4 ${stem}_$index]
  set pin_net [create_net ${stem}_net_$index]
  $iterm disconnect
  $iterm connect $pin_net
  connect $buffer A $pin_net
  connect $buffer X $net
  place_margin_buffer $buffer $iterm
}
set margin_buffers 0
set listed 0
foreach {list stem} [list $::setup_drivers eco_mask_setup $::sram_outputs eco_mask_sram_out] {
  dict for {pin why} $list {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 864 "margin buffer: no pin $inst_name/$pin_name in the start"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || [driver_iterm [$iterm getNet]] ne $iterm} {
      utl::error FLW 865 "margin buffer: $inst_name/$pin_name no longer drives its net"
    }
    incr listed
    if {![near_change [$iterm getNet]]} continue
    buffer_driver $iterm $stem $margin_buffers
    incr margin_buffers
  }
}
utl::info FLW 866 "$margin_buffers of $listed drivers get a margin buffer\
  ([dict size $::setup_drivers] setup, [dict size $::sram_outputs] SRAM output listed)"

# FREE SITES
# A new cell under a frozen Metal2 wire makes the router rip that wire up, and every net of the
# start that loses its wires counts as rerouted. Each new cell therefore takes the free sites
# within 40 um of its target that the fewest Metal2 shapes of unchanged nets cross, where one
# crossing costs as much as 4 um of distance. The legalizer then only checks the result.
proc site_map {moving} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getSiteCount]]
  }
  set ::site_rows [lsort -integer -index 2 $rows]
  set ::row_ys [lmap row $::site_rows { lindex $row 2 }]

  set ::site_used [dict create]
  set ::site_cost [dict create]
  foreach row $::site_rows {
    set key [lindex $row 0]
    dict set ::site_used $key [string repeat 0 [lindex $row 6]]
    dict set ::site_cost $key [lrepeat [lindex $row 6] 0]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [dict exists $moving [$inst getName]]} continue
    set box [$inst getBBox]
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  mark_used {*}$::keep_out

  set changed [dict create]
  foreach net [changed_nets] {
    dict set changed [$net getName] 1
  }
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![signal_net $net] || [dict exists $changed [$net getName]]} continue
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia] || [$box getTechLayer] ne $metal2} continue
        add_cost [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

proc rows_between {y1 y2} {
  set first [lsearch -integer -sorted -bisect $::row_ys [expr {$y1 - 10000}]]
  set found {}
  for {set index [expr {max($first, 0)}]} {$index < [llength $::site_rows]} {incr index} {
    set row [lindex $::site_rows $index]
    if {[lindex $row 2] >= $y2} break
    if {[lindex $row 4] > $y1} {
      lappend found $row
    }
  }
  return $found
}

proc site_span {row x1 x2} {
  lassign $row - rx1 - - - step count
  list [expr {max(0, ($x1 - $rx1) / $step)}] [expr {min($count - 1, ($x2 - $rx1 - 1) / $step)}]
}

proc mark_used {x1 y1 x2 y2} {
  foreach row [rows_between $y1 $y2] {
    if {[lindex $row 3] <= $x1 || [lindex $row 1] >= $x2} continue
    lassign [site_span $row $x1 $x2] first last
    if {$last < $first} continue
    set key [lindex $row 0]
    dict set ::site_used $key [string replace [dict get $::site_used $key] $first $last \
      [string repeat 1 [expr {$last - $first + 1}]]]
  }
}

proc add_cost {x1 y1 x2 y2} {
  foreach row [rows_between $y1 $y2] {
    if {[lindex $row 3] <= $x1 || [lindex $row 1] >= $x2} continue
    lassign [site_span $row $x1 $x2] first last
    set key [lindex $row 0]
    set costs [dict get $::site_cost $key]
    for {set site $first} {$site <= $last} {incr site} {
      lset costs $site [expr {[lindex $costs $site] + 1}]
    }
    dict set ::site_cost $key $costs
  }
}

set ::picked [dict create]
proc pick_sites {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  site_map $moving
  set reach_y [ord::microns_to_dbu 40.0]
  set reach_x [ord::microns_to_dbu 40.0]
  set weight [ord::microns_to_dbu 4.0]
  set picked 0
  foreach inst $insts {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set tx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ty [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row [rows_between [expr {$ty - $reach_y}] [expr {$ty + $reach_y}]] {
      lassign $row key rx1 ry1 rx2 ry2 step count
      if {[$master getHeight] != $ry2 - $ry1} continue
      set width [expr {([$master getWidth] + $step - 1) / $step}]
      lassign [site_span $row [expr {$tx - $reach_x}] [expr {$tx + $reach_x}]] first last
      set used [dict get $::site_used $key]
      set costs [dict get $::site_cost $key]
      set dy [expr {abs($ry1 + ($ry2 - $ry1) / 2 - $ty)}]
      for {set site $first} {$site + $width - 1 <= $last} {incr site} {
        set end [expr {$site + $width - 1}]
        if {[string first 1 [string range $used $site $end]] >= 0} continue
        set cost [expr {abs($rx1 + $site * $step + [$master getWidth] / 2 - $tx) + $dy
          + $weight * [tcl::mathop::+ {*}[lrange $costs $site $end]]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $site $end]
        }
      }
    }
    if {$best eq ""} continue
    lassign $best cost row site end
    lassign $row key rx1 ry1 - - step
    $inst setOrient [[lindex $row 0] getOrient]
    $inst setLocation [expr {$rx1 + $site * $step}] $ry1
    dict set ::site_used $key [string replace [dict get $::site_used $key] $site $end [string repeat 1 [expr {$end - $site + 1}]]]
    incr picked
  }
  foreach inst $insts {
    dict set ::picked [$inst getName] 1
  }
  utl::info FLW 851 "$picked of [llength $insts] new cells on free sites by Metal2 crossing"
}

# LEGALIZATION
# Fill comes out everywhere and goes back after routing. The decap cells stay, and with every
# other cell locked only the new cells move.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $::added_insts {
  lassign [dict get $::targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
pick_sites $::added_insts
global_connect
place_new_cells
# Frozen cells stay locked until the database is written, because repair_timing legalizes what
# it inserts with the whole detailed placer. On route run 7, with the frozen cells only placed,
# the hold repair moved 91 of them in ctrl by up to 22 um, which sign-off's frozen check fails.
set ::frozen_locked {}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend ::frozen_locked [$inst getName]
  }
}
set displaced 0
foreach inst $::added_insts {
  set moved [distance [dict get $::targets [$inst getName]] [iterm_xy [lindex [$inst getITerms] 0]]]
  set displaced [expr {max($displaced, $moved)}]
}
utl::info FLW 821 "$fill_count fill cells removed, [llength $::added_insts] cells placed, at most\
  [ord::dbu_to_microns $displaced] um from their targets"
step_done "placement"

# LEAF GROUPS BY PLACE
# The mask words' registers have no clock neighbour in the start, so each takes the place of its
# data's source as target, and the leaf groups above were drawn from nearly one point. Placed,
# the 32 registers of a word spread over up to 270 um, and in a trial on ECO run 9 their leaves
# reached 170 ps of clock slew at the typical corner (limit 150 ps). Once placed, each gate's
# registers are grouped again by where they stand, as many groups as leaves, and each leaf
# buffer moves to the register nearest its group's centroid and is legalized with the others
# locked.
set regrouped {}
foreach root $::added_insts {
  if {![string match eco_mask_clkroot_* [$root getName]]} continue
  set leaves {}
  set sinks {}
  foreach iterm [[[$root findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set leaf [$iterm getInst]
    lappend leaves $leaf
    foreach sink [[[$leaf findITerm X] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks [list $sink [iterm_xy $sink]]
      }
    }
  }
  set groups [split_groups $sinks]
  if {[llength $groups] != [llength $leaves]} {
    utl::error FLW 856 "[$root getName]: [llength $groups] groups by place for [llength $leaves] leaves"
  }
  foreach leaf $leaves group $groups {
    set net [[$leaf findITerm X] getNet]
    foreach sink $group {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [nearest_point [lmap sink $group { lindex $sink 1 }]] x y
    set master [$leaf getMaster]
    $leaf setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    dict set ::targets [$leaf getName] [list $x $y]
    lappend regrouped $leaf
  }
}
if {[llength $regrouped]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $regrouped} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pick_sites $regrouped
  place_new_cells
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 857 "[llength $regrouped] mask clock leaves regrouped by place"

# FAR MASK BIT LOADS
# A mask register's load that stands more than 150 um from it once placed moves to the bit's
# buffer, which stands beside the register; a bit without a buffer gets one there. In mask ECO
# run 1 a mux outside the channels, 620 um from u_ctrl.element_mask[21], left that register
# driving 340 fF. The rule runs on placed cells, because applied to targets before placement
# (mask ECO run 2's first build) it pulled the bank select muxes towards ctrl and cost
# g_bank[5].u_bank.access_mask 0.73 ns of setup.
set far_span [ord::microns_to_dbu 150.0]
set far_moved 0
set far_buffers {}
dict for {name inst} $::new_register_insts {
  if {![string match u_ctrl.element_mask* $name]} continue
  set output [[$inst findITerm Q] getNet]
  set origin [iterm_xy [$inst findITerm Q]]
  set far {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $::bit_buffers $name] && [$iterm getInst] eq [dict get $::bit_buffers $name]} continue
    if {[distance [iterm_xy $iterm] $origin] > $far_span} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue
  if {![dict exists $::bit_buffers $name]} {
    set buffer [create_inst sg13g2_buf_4 eco_mask_bit_$word_buffers]
    set long [create_net eco_mask_bit_net_$word_buffers]
    connect $buffer A $output
    connect $buffer X $long
    lassign $origin x y
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set ::targets [$buffer getName] $origin
    dict set ::anchored [$buffer getName] 1
    dict set ::bit_buffers $name $buffer
    lappend far_buffers $buffer
    incr word_buffers
  }
  set long [[[dict get $::bit_buffers $name] findITerm X] getNet]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $long
    incr far_moved
  }
}
if {[llength $far_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $far_buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pick_sites $far_buffers
  place_new_cells
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 858 "$far_moved far mask bit loads moved to bit buffers, [llength $far_buffers] of them new"

# FAR LOADS OF WEAK GATES
# A new gate of the smallest drive whose loads stand more than 100 um from it once placed drives
# them through a buf_4 beside it. repair_design sees such a net on its global route, which can
# still differ from the detailed one, and the wire may have to go round an SRAM. In mask ECO run
# 7 a nor4_1 below the coefficient SRAM drove the enable of a mask word clock gate above it, 145
# um away, over 119 fF of routed wire: 3.5 ns of slew at the slow corner against 2.507.
set weak_span [ord::microns_to_dbu 100.0]
set weak_buffers {}
foreach inst $::added_insts {
  set master [$inst getMaster]
  if {![regexp {_1$} [$master getName]] || [is_buffer $master] || [is_sequential $master]
      || [is_clock_gate $master] || [$master findMTerm L_HI] ne "NULL" || [$master findMTerm L_LO] ne "NULL"} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set origin [iterm_xy $output]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [distance [iterm_xy $iterm] $origin] > $weak_span} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} continue
    set buffer [create_inst sg13g2_buf_4 eco_mask_drive_[llength $weak_buffers]]
    set long [create_net eco_mask_drive_net_[llength $weak_buffers]]
    connect $buffer A $net
    connect $buffer X $long
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $long
    }
    lassign $origin x y
    set buffer_master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set ::targets [$buffer getName] $origin
    dict set ::anchored [$buffer getName] 1
    lappend weak_buffers $buffer
    utl::info FLW 869 "[$inst getName] ([$master getName]) drives [llength $far] far loads through [$buffer getName]"
  }
}
if {[llength $weak_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $weak_buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pick_sites $weak_buffers
  place_new_cells
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
# Each chain is traced back from its output mux to its adc_b_data pad, through buffers, delay
# cells and the lanes. An element is a flop, a lane, or the pad or mux at either end.
proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  utl::error FLW 822 "port $port has no pad cell"
}

# A lane's chain enters through its scan_in gate, whose other input is scan_en, so the chain
# joins the gate and never the lane pin itself.
proc scan_in_pin {inst} {
  if {[$inst isBlock]} {
    set driver [driver_iterm [[$inst findITerm scan_in] getNet]]
    if {$driver ne "" && [string match scan_in_gate_* [[$driver getInst] getName]]} {
      return [[$driver getInst] findITerm A]
    }
  }
  foreach pin {SCD scan_in A1} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
}

proc scan_out_net {inst} {
  if {[$inst isBlock]} {
    return [[$inst findITerm scan_out] getNet]
  }
  [$inst findITerm Q] getNet
}

proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_buffer $master] && ![string match scan_in_gate_* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set handle [open $::env(LANE_NETLIST)]
set lane_length [regexp -all -line {^\s*sg13g2_s?df\S*\s} [read $handle]]
close $handle
if {$lane_length == 0} {
  utl::error FLW 823 "no flops in $::env(LANE_NETLIST)"
}

proc element_length {inst} {
  expr {[$inst isBlock] ? $::lane_length : 1}
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set mux [$block findInst scan_tail_mux_$chain]
    set pad [pad_net "adc_b_data\[$chain\]" p2c]
    set order [list $mux]
    set net [[$mux findITerm A1] getNet]
    while {1} {
      set source [scan_source $net]
      if {$source eq ""} {
        utl::error FLW 824 "chain $chain breaks at net [$net getName]"
      }
      if {[string match sg13g2_IOPad* [[$source getMaster] getName]]} {
        if {[[$source findITerm p2c] getNet] ne $pad} {
          utl::error FLW 825 "chain $chain starts at [$source getName], not at adc_b_data\[$chain\]"
        }
        set order [linsert $order 0 $source]
        break
      }
      if {[llength $order] > 10000 || ([[$source getMaster] findMTerm SCD] eq "NULL" && ![$source isBlock])} {
        utl::error FLW 826 "chain $chain passes [$source getName]"
      }
      set order [linsert $order 0 $source]
      set net [[scan_in_pin $source] getNet]
    }
    lappend chains $order
  }
  return $chains
}

proc chain_length {order} {
  set length 0
  foreach inst [lrange $order 1 end-1] {
    incr length [element_length $inst]
  }
  return $length
}

proc element_xy {inst side} {
  if {[$inst isBlock]} {
    return [iterm_xy [$inst findITerm [expr {$side eq "in" ? "scan_in" : "scan_out"}]]]
  }
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    return [iterm_xy [$inst findITerm p2c]]
  }
  iterm_xy [lindex [$inst getITerms] 0]
}

proc hop {from to} {
  distance [element_xy $from out] [element_xy $to in]
}

set chains [trace_chains]
set lengths_before [lmap order $chains { chain_length $order }]
utl::info FLW 827 "chains before: $lengths_before flops"

# Old predecessors and the nets at each scan input, before any change.
set old_predecessor [dict create]
set old_input [dict create]
set old_successor [dict create]
foreach order $chains {
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    dict set old_predecessor [$inst getName] $previous
    dict set old_successor [$previous getName] $inst
    dict set old_input [$inst getName] [[scan_in_pin $inst] getNet]
  }
}

# A synchronizer's first stage is followed by its second stage, so no change goes in behind it.
proc first_stage {inst} {
  string match */stage1\$* [$inst getName]
}

# NEW FLOPS INTO THE CHAINS
# Each new flop goes in beside the nearest flop of any chain, on the side that adds less wire.
# The first and last flop of a chain stay where they are.
set grid [ord::microns_to_dbu 50.0]
proc bin_of {xy} {
  list [expr {[lindex $xy 0] / $::grid}] [expr {[lindex $xy 1] / $::grid}]
}

set flop_bins [dict create]
for {set chain 0} {$chain < 4} {incr chain} {
  foreach inst [lrange [lindex $chains $chain] 2 end-2] {
    if {![$inst isBlock]} {
      dict lappend flop_bins [bin_of [element_xy $inst in]] $inst
    }
  }
}

proc nearby_flops {xy reach} {
  lassign [bin_of $xy] bx by
  set found {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {[dict exists $::flop_bins $key]} {
        set found [concat $found [dict get $::flop_bins $key]]
      }
    }
  }
  return $found
}

set chain_of [dict create]
for {set chain 0} {$chain < 4} {incr chain} {
  foreach inst [lindex $chains $chain] {
    dict set chain_of [$inst getName] $chain
  }
}

set new_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [dict values $::new_register_insts]]
set inserted [dict create]
foreach flop $new_flops {
  set xy [element_xy $flop in]
  set nearest ""
  for {set reach 1} {$nearest eq "" && $reach < 40} {incr reach} {
    foreach other [nearby_flops $xy $reach] {
      set distance [distance $xy [element_xy $other in]]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 828 "no chain flop near [$flop getName]"
  }
  set chain [dict get $chain_of [$nearest getName]]
  set order [lindex $chains $chain]
  set position [lsearch -exact $order $nearest]
  set before [lindex $order [expr {$position - 1}]]
  set after [lindex $order [expr {$position + 1}]]
  set cost_before [expr {[hop $before $flop] + [hop $flop $nearest] - [hop $before $nearest]}]
  set cost_after [expr {[hop $nearest $flop] + [hop $flop $after] - [hop $nearest $after]}]
  if {([first_stage $before] || $cost_after < $cost_before || $position == 1) && ![first_stage $nearest]
      && $position < [llength $order] - 2} {
    set order [linsert $order [expr {$position + 1}] $flop]
  } elseif {![first_stage $before] && $position > 1} {
    set order [linsert $order $position $flop]
  } else {
    utl::error FLW 829 "no place in chain $chain beside [$nearest getName] for [$flop getName]"
  }
  lset chains $chain $order
  dict set chain_of [$flop getName] $chain
  dict lappend flop_bins [bin_of $xy] $flop
  dict incr inserted $chain
}
utl::info FLW 830 "new flops by chain: [lmap chain {0 1 2 3} { expr {[dict exists $inserted $chain] ? [dict get $inserted $chain] : 0} }]"

# BALANCE
# The chains must stay equal within one flop. Runs of consecutive flops move from a long chain
# into one that passes beside them, which costs three new hops: one closes the gap, and two
# splice the run in. A move whose longest new hop exceeds 100 um is not taken, and a long chain
# that meets no short one passes its run through a third chain.
proc run_move {from_order to_order count} {
  set reach 2
  set bins [dict create]
  for {set position 1} {$position < [llength $to_order] - 2} {incr position} {
    set inst [lindex $to_order $position]
    if {[first_stage $inst]} continue
    dict lappend bins [bin_of [element_xy $inst out]] $position
  }
  set best ""
  for {set start 2} {$start + $count < [llength $from_order] - 1} {incr start} {
    set run [lrange $from_order $start [expr {$start + $count - 1}]]
    set previous [lindex $from_order [expr {$start - 1}]]
    set next [lindex $from_order [expr {$start + $count}]]
    if {[first_stage $previous] || [first_stage [lindex $run end]]} continue
    set lanes 0
    foreach inst $run {
      incr lanes [$inst isBlock]
    }
    if {$lanes} continue
    set gap [hop $previous $next]
    if {$gap > [ord::microns_to_dbu 100.0]} continue
    foreach {head tail} [list [lindex $run 0] [lindex $run end] [lindex $run end] [lindex $run 0]] {
      lassign [bin_of [element_xy $head in]] bx by
      for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
          set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
          if {![dict exists $bins $key]} continue
          foreach position [dict get $bins $key] {
            set before [lindex $to_order $position]
            set after [lindex $to_order [expr {$position + 1}]]
            set hops [list $gap [hop $before $head] [hop $tail $after]]
            set cost [list [tcl::mathfunc::max {*}$hops] [tcl::mathop::+ {*}$hops]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
                || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
              set best [list $cost $start $position [expr {$head ne [lindex $run 0]}]]
            }
          }
        }
      }
    }
  }
  return $best
}

proc apply_move {from to move count} {
  lassign $move cost start position reversed
  set from_order [lindex $::chains $from]
  set to_order [lindex $::chains $to]
  set run [lrange $from_order $start [expr {$start + $count - 1}]]
  if {$reversed} {
    set run [lreverse $run]
  }
  lset ::chains $from [lreplace $from_order $start [expr {$start + $count - 1}]]
  lset ::chains $to [linsert $to_order [expr {$position + 1}] {*}$run]
  foreach inst $run {
    dict set ::chain_of [$inst getName] $to
  }
  lappend ::moves [list $from $to $count [ord::dbu_to_microns [lindex $cost 0]] [[lindex $run 0] getName] \
    [[lindex $run end] getName]]
}

# The chains are taken as a line in which each passes beside the next, and every chain sends its
# excess on to the next one. The line is the one whose neighbours share the most room, among
# the lines whose moves all stay within the limit.
proc chain_bins {order} {
  set bins [dict create]
  foreach inst [lrange $order 1 end-1] {
    lassign [bin_of [element_xy $inst in]] bx by
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set bins [list [expr {$bx + $dx}] [expr {$by + $dy}]] 1
      }
    }
  }
  return $bins
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set limit [ord::microns_to_dbu 100.0]
set bins_of [lmap order $chains { chain_bins $order }]
set shared [dict create]
foreach a {0 1 2 3} {
  foreach b {0 1 2 3} {
    set count 0
    foreach inst [lrange [lindex $chains $a] 1 end-1] {
      if {[dict exists [lindex $bins_of $b] [bin_of [element_xy $inst in]]]} {
        incr count
      }
    }
    dict set shared $a $b $count
  }
}
set lines {}
foreach line [permutations {0 1 2 3}] {
  if {[lindex $line 0] > [lindex $line end]} continue
  set score [tcl::mathfunc::min {*}[lmap a [lrange $line 0 end-1] b [lrange $line 1 end] {
    expr {min([dict get $shared $a $b], [dict get $shared $b $a])}
  }]]
  lappend lines [list $score $line]
}
set lines [lsort -integer -decreasing -index 0 $lines]

set lengths [lmap order $chains { chain_length $order }]
set total [tcl::mathop::+ {*}$lengths]
set base [expr {$total / 4}]
set extra [expr {$total % 4}]
# The chains that were one flop longer before stay so, which keeps the growth equal.
set targets [lrepeat 4 $base]
foreach chain [lrange [lsort -integer -decreasing -indices $lengths_before] 0 [expr {$extra - 1}]] {
  lset targets $chain [expr {$base + 1}]
}
# A flow that no single run carries within the limit goes as two to four shorter runs.
proc move_flops {from to count} {
  for {set parts 1} {$parts <= 4} {incr parts} {
    set saved [list $::chains $::chain_of $::moves]
    set left $count
    set done 1
    for {set part $parts} {$part > 0} {incr part -1} {
      set size [expr {($left + $part - 1) / $part}]
      set move [run_move [lindex $::chains $from] [lindex $::chains $to] $size]
      if {$move eq "" || [lindex $move 0 0] > $::limit} {
        set done 0
        break
      }
      apply_move $from $to $move $size
      incr left -$size
    }
    if {$done} {
      return 1
    }
    lassign $saved ::chains ::chain_of ::moves
  }
  return 0
}

set balanced 0
set ::moves {}
foreach entry $lines {
  set line [lindex $entry 1]
  set flows {}
  set carried 0
  foreach chain [lrange $line 0 end-1] {
    incr carried [expr {[lindex $lengths $chain] - [lindex $targets $chain]}]
    lappend flows $carried
  }
  set saved [list $chains $::chain_of]
  set steps {}
  for {set index 0} {$index < 3} {incr index} {
    if {[lindex $flows $index] > 0} {
      lappend steps [list [lindex $line $index] [lindex $line [expr {$index + 1}]] [lindex $flows $index]]
    }
  }
  for {set index 2} {$index >= 0} {incr index -1} {
    if {[lindex $flows $index] < 0} {
      lappend steps [list [lindex $line [expr {$index + 1}]] [lindex $line $index] [expr {-[lindex $flows $index]}]]
    }
  }
  set ::moves {}
  set failed 0
  foreach step $steps {
    if {![move_flops {*}$step]} {
      set failed 1
      break
    }
  }
  if {!$failed} {
    set balanced 1
    break
  }
  lassign $saved chains ::chain_of
}
if {!$balanced} {
  utl::error FLW 831 "chains $lengths: no line of chains moves its runs within 100 um"
}
foreach move $::moves {
  lassign $move from to count longest first last
  utl::info FLW 832 "$count flops from chain $from to chain $to, $first to $last, longest new hop $longest um"
}

# STITCHING
# A flop with a new predecessor takes the net that the predecessor drove into its old successor,
# so that the hold delay cells of that hop serve the new hop. A new flop's hop starts at its Q.
set scan_enable_gate [$block findInst u_scan_enable/u_cell]
if {$scan_enable_gate eq "NULL"} {
  utl::error FLW 867 "no scan enable gate u_scan_enable/u_cell"
}
set scan_root [[$scan_enable_gate findITerm X] getNet]
set scan_copies [buffered_copies [copy_tree $scan_root]]
set rewired 0
set ::new_hops {}
foreach order $chains {
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    set name [$inst getName]
    if {[dict exists $old_predecessor $name] && [dict get $old_predecessor $name] eq $previous} continue
    if {[dict exists $old_successor [$previous getName]]} {
      set source [dict get $old_input [[dict get $old_successor [$previous getName]] getName]]
    } else {
      set source [scan_out_net $previous]
    }
    set pin [scan_in_pin $inst]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $source
    lappend ::new_hops $pin
    incr rewired
  }
}
foreach flop $new_flops {
  [$flop findITerm SCE] connect [nearest_copy $scan_copies [element_xy $flop in]]
}

set chains_after [trace_chains]
set lengths_after [lmap order $chains_after { chain_length $order }]
utl::info FLW 833 "chains after: $lengths_after flops, $rewired scan inputs joined again"
if {$lengths_after ne $targets} {
  utl::error FLW 834 "chains of $lengths_after flops, $targets expected"
}
for {set chain 0} {$chain < 4} {incr chain} {
  if {[lindex $chains_after $chain 1] ne [lindex [lindex $chains $chain] 1]
      || [lindex $chains_after $chain end-1] ne [lindex [lindex $chains $chain] end-1]} {
    utl::error FLW 835 "chain $chain has another first or last flop"
  }
}
step_done "scan chains"

# HOLD AT THE SRAM DATA PINS
# access_mask reaches the data pins from the same gated clock as the write word, but through
# only its gate and the fan-out buffers, which leaves it short of hold at the fast corner. Its
# output goes through one delay cell before any fan-out, as most data nets already do.
set delay_count 0
dict for {name inst} $::new_register_insts {
  if {![string match *access_mask* $name]} continue
  set output [[$inst findITerm Q] getNet]
  set delayed [create_net eco_mask_hold_net_$delay_count]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set delay [create_inst sg13g2_dlygate4sd3_1 eco_mask_hold_$delay_count]
  connect $delay A $output
  connect $delay X $delayed
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  incr delay_count
}

# REPAIR
# repair_design may touch only the nets that the change made, and hold repair also the nets of
# the frozen design that it cut or tapped. Every other net is held with dont_touch, so that a
# frozen net which gained one load keeps its buffering. A cell of the frozen design that repair
# resizes gets its size back, so that no cell of the start moves.
proc hold_frozen {hold {open_cut 0}} {
  set changed [dict create]
  foreach net [changed_nets] {
    if {$open_cut || ![dict exists $::connections [$net getName]]} {
      dict set changed [$net getName] 1
    }
  }
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} continue
    if {$hold && [dict exists $changed [$net getName]]} {
      $net setDoNotTouch 0
      incr open
    } else {
      $net setDoNotTouch $hold
    }
  }
  if {$hold} {
    utl::info FLW 841 "$open nets open to repair"
  }
}

# The new nets get their global routes, which detour round the SRAMs, before repair reads them.
# The frozen nets keep their extracted parasitics. The estimate comes ahead of the next
# incremental start, because after a congested round that start left no routes (EST-0005).
proc repair_parasitics {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  read_corners before
  global_route -start_incremental
}

proc restore_sizes {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells $name]} continue
    set master [lindex [dict get $::cells $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  if {$restored} {
    utl::warn FLW 842 "$restored resized cells of the frozen design restored"
  }
}

proc legalize_new {} {
  set locked {}
  set fresh {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $::cells [$inst getName]] && ![dict exists $::picked [$inst getName]]} {
      lappend fresh $inst
    }
  }
  pick_sites $fresh
  place_new_cells
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Registers whose clock comes through a clock net above the leaves that the change routes again,
# such as a net that gains a clock twin. The timer reads that net from the start's extraction
# until the end, so their latency is not known before the route. A leaf that gains a register
# moves its other registers by a few ps only: on mask ECO run 11 the 48 registers of such leaves
# moved 6 to 19 ps at the fast corner, with their domains at 16 to 34 ps.
proc feeds_clock_cells {net} {
  if {![dict exists $::connections [$net getName]]} {
    return 0
  }
  foreach pin [dict get $::connections [$net getName]] {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst isBlock]} continue
    set master [$inst getMaster]
    if {[is_sequential $master] && ![is_clock_gate $master]} continue
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc moved_clock_registers {} {
  set found [dict create]
  set seen [dict create]
  set frontier {}
  foreach net [changed_nets] {
    if {[$net getSigType] eq "CLOCK" && [feeds_clock_cells $net]} {
      lappend frontier $net
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock]} continue
        if {[is_sequential [$inst getMaster]] && ![is_clock_gate [$inst getMaster]]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# repair_timing -hold can stop with endpoints still short (RSZ-0064). Each gets a delay cell in
# front of its pin, unless the cell would cost the pin its setup or the pin lies on a held net.
set ::hold_cells 0
set ::moved_clocks [dict create]
# The paths are read before the first insertion, which invalidates them.
proc mend_hold {margin} {
  set ends {}
  # Every endpoint is read: in shift, frozen chain hops under the 0.25 ns margin filled the
  # first 1,000 paths, and mask ECO run 2's first build left the new hop into
  # u_ctrl.element_mask[61] at -0.016 ns.
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack] [get_property $path startpoint]]
  }
  set inserted 0
  foreach end $ends {
    lassign $end pin slack start
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
    # A scan input takes its delay cell even where its net is held, since the cell stands in
    # front of that pin alone: where the change stitched its hop, and where a register at either
    # end is clocked through a clock net above the leaves that the change routes again. In mask ECO runs 9 and 10
    # the frozen hop from g_bank[7].u_bank.access_data[2] into
    # g_bank[5].u_bank.access_data[0]/SCD ended at -0.03 ns of hold in shift (+0.18 ns at the
    # start and in the estimate): the clock twin put on clknet_1_1_0__14267_ had that net routed
    # again, and the launching leaf clkbuf_2_2_0__14267_ came 0.17 ns earlier.
    set scan_pin [expr {$net ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"}]
    set stitched [expr {$scan_pin && (![dict exists $::connections [$net getName]]
      || [dict get $::connections [$net getName]] ne [net_pins $net])}]
    set launch ""
    if {![$start is_top_level_port]} {
      set launch [[[sta::sta_to_db_pin $start] getInst] getName]
    }
    set moved [expr {$scan_pin && ([dict exists $::moved_clocks [[$iterm getInst] getName]]
      || [dict exists $::moved_clocks $launch])}]
    if {$net eq "NULL" || ($held && !$stitched && !$moved && [dict exists $::cells [[$iterm getInst] getName]])} continue
    if {[get_property $pin slack_max] < 1.0} {
      utl::warn FLW 837 "hold at [get_full_name $pin] left at [format %.3f $slack] ns, too little setup slack"
      continue
    }
    # A pin of a new cell on a held net takes its delay cell too, since the cell only takes the
    # pin's place on that net.
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -buffer_name eco_mask_mend_$::hold_cells -net_name eco_mask_mend_net_$::hold_cells
    $net setDoNotTouch $held
    incr ::hold_cells
    incr inserted
  }
  return $inserted
}

# Hold is read again once the new cells are legal and routed globally, since repair_timing
# judged the scan hops of ctrl on estimates that legalization changed by up to 0.3 ns.
proc settle_hold {margin} {
  for {set round 0} {$round < 3} {incr round} {
    repair_parasitics
    if {[mend_hold $margin] == 0} {
      return
    }
    restore_sizes
    legalize_new
  }
  utl::warn FLW 852 "hold on new nets still short after three rounds of delay cells"
}

# New nets are timed on global routes until the end, so their hold gets twice the flow's margin.
# The scan hops into the new flops read up to 0.13 ns worse once extracted on route run 5, and
# shift leaves them 30 ns of setup, so in shift the margin is 0.25 ns.
set hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
set shift_margin 0.25

hold_frozen 1
repair_parasitics
repair_design
restore_sizes
legalize_new
step_done repair_design

hold_frozen 1 1
repair_parasitics
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $hold_margin
restore_sizes
legalize_new
settle_hold $hold_margin
step_done "repair_timing -hold, flow"

# In shift the adc_clk and spi_sck domains run on core_clk, so the scan hops meet hold checks
# that mode flow does not see. Shift repair cannot see func setup, so it gets only the new nets,
# and no frozen net that also carries func data gains a delay cell.
load_mode shift
set ::moved_clocks [moved_clock_registers]
utl::info FLW 874 "[dict size $::moved_clocks] registers clocked through clock nets above the leaves that are routed again"
hold_frozen 1
repair_parasitics
repair_timing -hold -hold_margin $hold_margin
restore_sizes
legalize_new
settle_hold $shift_margin
hold_frozen 0
check_placement
step_done "repair_timing -hold, shift"

# DIODES WITH THEIR PINS
# A diode that the frozen flow put at an SRAM or lane input, or beside a gate that a lane drives,
# records that pin (macro_antennas.tcl). Where the change or its repair moved the pin to another
# net, the diode goes with it, so that the pin's lowest metal still joins diffusion. A diode
# whose pin left with a swept gate stays where it is.
set followed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
  set property [odb::dbStringProperty_find $inst antenna_pin]
  if {$property eq "NULL"} continue
  set value [$property getValue]
  set cut [string last / $value]
  set owner [$block findInst [string range $value 0 [expr {$cut - 1}]]]
  if {$owner eq "NULL"} continue
  set net [[$owner findITerm [string range $value [expr {$cut + 1}] end]] getNet]
  set diode_pin [$inst findITerm A]
  if {$net eq "NULL" || $net eq [$diode_pin getNet]} continue
  $diode_pin disconnect
  $diode_pin connect $net
  incr followed
}
utl::info FLW 876 "$followed antenna diodes follow their pin to another net"

# CHANGED CELLS
set added {}
set moved 0
set removed 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend added [[$inst getMaster] getName]
    continue
  }
  lassign [dict get $cells $name] old_master x y orient
  if {$old_master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
dict for {name cell} $cells {
  if {[$block findInst $name] eq "NULL" && [lindex $cell 0] ni $::env(FILL_CELLS)} {
    incr removed
  }
}
set added_masters [dict create]
foreach master $added {
  dict incr added_masters $master
}
utl::info FLW 838 "cells added [llength $added] ($added_masters), resized $resized, moved $moved,\
  removed $removed besides fill"

# CHANGED NETS
set rerouted 0
set ::touched [dict create]
foreach net [changed_nets] {
  incr rerouted
  dict set ::touched [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 839 "$rerouted nets to route"
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/mask_eco_congestion.rpt
step_done "incremental global route"

# DETAILED ROUTE
# The flow's own arguments, as detail_route.tcl builds them.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat -output_drc $::env(REPORTS_DIR)/mask_eco_drc.rpt $route_args]

# The router can stop on nets that were not touched: DRT-1231 names a pin without an access
# point, and DRT-1010 a path end at an SRAM or pad pin that it reads back as a non-orthogonal
# wire. Only the nets named lose their wires before the next attempt.
set ::router_nets 0
proc route_eco {arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {$message ni {DRT-1010 DRT-1231} || $attempt == 8} {
      error $message
    }
    set nets {}
    foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $log] {
      lappend nets [$block findNet $name]
    }
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
      foreach word [split $line " "] {
        set iterm [$block findITerm [string trim $word "()"]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set count 0
    foreach net $nets {
      if {$net ne "NULL" && [signal_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set ::touched [$net getName] 1
        incr count
      }
    }
    if {$count == 0} {
      error "$message names no net that is routed"
    }
    incr ::router_nets $count
    utl::warn FLW 840 "$message, $count more nets are routed again"
  }
}

# A reroute of the start before it was frozen can leave path ends at SRAM and pad pins that
# jog on the pin's layer, and the router reads such an end back as one non-orthogonal wire
# (DRT-1010) and stops, once for each few dozen nets. Those nets lose their wires before the
# route. A start routed by the flow alone has none.
proc bent_pin_nets {} {
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![signal_net $net]} continue
    set macro 0
    foreach iterm [$net getITerms] {
      set type [[[$iterm getInst] getMaster] getType]
      if {[string match BLOCK* $type] || [string match PAD* $type]} {
        set macro 1
        break
      }
    }
    if {!$macro} continue
    $walker begin $wire
    set bent 0
    while {!$bent && [$walker getNextPath $path]} {
      set x [[$path cget -point] getX]
      set turns {}
      while {[$walker getNextShape $shape]} {
        set point [$shape cget -point]
        if {[[$shape cget -shape] isVia]} {
          lappend turns via
        } else {
          lappend turns [expr {$x == [$point getX] ? "vertical" : "horizontal"}]
        }
        set x [$point getX]
      }
      set last [lrange $turns end-1 end]
      set bent [expr {[llength $last] == 2 && "via" ni $last && [lindex $last 0] ne [lindex $last 1]}]
    }
    if {$bent} {
      lappend found $net
    }
  }
  return $found
}

set bent [bent_pin_nets]
foreach net $bent {
  odb::dbWire_destroy [$net getWire]
  dict set ::touched [$net getName] 1
}
incr ::router_nets [llength $bent]
if {[llength $bent]} {
  utl::warn FLW 853 "[llength $bent] nets of the start with a jog at an SRAM or pad pin are routed again"
}

route_eco $route_args
step_done "detailed route"

# ANTENNAS
# Diodes go in with every other cell locked, and only they are legalized. A net that gains a
# diode loses its wires and is routed again. The global router's guides are congested by then,
# which repair_antennas would otherwise refuse. A round's route stops after 12 iterations,
# because on route run 3 the first round was still working at bank 7's corner after 13 minutes.
# Diodes are placed for a tenth below the kit's ratio, and up to four rounds run, because in mask
# ECO run 9 three rounds left test_mode's net to the clock gates' SCE pins at 205 against 200.
write_db $::env(OBJECTS_DIR)/mask_eco/routed.odb
set antenna_args $route_args
set index [lsearch -exact $antenna_args -droute_end_iter]
if {$index >= 0} {
  lset antenna_args [expr {$index + 1}] [expr {min([lindex $antenna_args [expr {$index + 1}]], 12)}]
} else {
  lappend antenna_args -droute_end_iter 12
}
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 4} {
  set present [dict create]
  set wiring [dict create]
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      dict set wiring [$net getName] [net_pins $net]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -allow_congestion -ratio_margin 10
  place_new_cells
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set diodes 0
  foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} {
      incr diodes
    }
  }
  set cut 0
  foreach net [$block getNets] {
    if {![signal_net $net] || ([dict exists $wiring [$net getName]]
        && [dict get $wiring [$net getName]] eq [net_pins $net])} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::touched [$net getName] 1
    incr cut
  }
  utl::info FLW 844 "antenna round [incr antenna_rounds]: $diodes diodes, $cut nets routed again"
  route_eco $antenna_args
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/mask_eco_antennas.log]
set router_violations [drt::detailed_route_num_drvs]
step_done "antennas, $antenna_rounds rounds"

# ROUTER VIOLATIONS
# The start can bring router violations of its own, such as a short in the hub, and the router
# reports them again. A violation that names no net or cell of the change is left to the frozen
# design's sign-off, and any other stops the run.
proc split_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 845 "no router report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set ours {}
  set own {}
  foreach {- type sources box} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    set changed 0
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [[ord::get_db_block] findNet $name]
        if {[dict exists $::touched $name]
            || ($net ne "NULL" && [signal_net $net] && ![dict exists $::connections $name])} {
          set changed 1
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name] && ![dict exists $::cells $name]} {
        set changed 1
      }
    }
    set line "$type, [string trim $sources], $box"
    if {$changed} {
      lappend ours $line
    } else {
      lappend own $line
    }
  }
  list $ours $own
}

lassign [split_violations $::env(REPORTS_DIR)/mask_eco_drc.rpt] eco_violations frozen_violations

# The start routes clean, so a frozen net with a violation is one that the router took up and
# routed again itself. Such nets lose their wires and are routed once more, at most twice. In
# mask ECO run 8 the router left bank 7's A_ADDR[7] net on the SRAM's Metal4 supply pins (four
# shorts).
for {set retry 0} {[llength $frozen_violations] && $retry < 2} {incr retry} {
  set names [dict create]
  foreach line $frozen_violations {
    foreach {- name} [regexp -all -inline {net:([^\s,]+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set names $name $net
      }
    }
  }
  if {[dict size $names] == 0} break
  dict for {name net} $names {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::touched $name 1
  }
  incr ::router_nets [dict size $names]
  utl::warn FLW 872 "[dict size $names] frozen nets with router violations are routed again: [dict keys $names]"
  route_eco $route_args
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/mask_eco_antennas.log]
  set router_violations [drt::detailed_route_num_drvs]
  lassign [split_violations $::env(REPORTS_DIR)/mask_eco_drc.rpt] eco_violations frozen_violations
}
step_done "frozen nets with router violations"
if {[llength $eco_violations] + [llength $frozen_violations] != $router_violations} {
  utl::warn FLW 846 "the router counts $router_violations violations, its report\
    [expr {[llength $eco_violations] + [llength $frozen_violations]}]"
}
foreach line $frozen_violations {
  utl::warn FLW 847 "router violation of the frozen design: $line"
}
foreach line $eco_violations {
  utl::warn FLW 848 "router violation of the change: $line"
}

# FILL CELLS BACK
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_done "fill cells"

# ROUTED DATABASE
# The database is written ahead of the extraction below, which rewrites every routed wire.
# Written after it, on route run 5, the database had 20,509 nets that sign-off's frozen check
# counted as rerouted. A database with router or antenna misses of the change is still written,
# so that sign-off's routing and antenna checks can judge it, and the log says so. An open net
# stops the run.
if {![design_is_routed]} {
  error "open nets after the ECO route"
}
if {[llength $eco_violations] > 0 || $antenna_nets > 0} {
  utl::warn FLW 854 "routing not clean after the ECO: [llength $eco_violations] violations, $antenna_nets antenna nets"
}
foreach name $::frozen_locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_final.odb

# TIMING AFTER
# The changed nets are routed now, so a fresh extraction covers every net. The new paths are
# read by their endpoints, setup at the slow corner and hold at the fast one.
extract_corners after
foreach mode {shift func flow} {
  report_mode after $mode after
}

proc pins_of {insts pattern} {
  set pins {}
  foreach inst $insts {
    foreach pin [get_pins -quiet "[$inst getName]/$pattern"] {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst {pins from path_delay scene} {
  if {[llength $pins] == 0} {
    return "none"
  }
  set arguments [list -to $pins -path_delay $path_delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  set worst ""
  foreach path [find_timing_paths {*}$arguments] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "unconstrained"
  }
  format %.3f $worst
}

set mask_words {}
set access_masks {}
dict for {name inst} $::new_register_insts {
  if {[string match *access_mask* $name]} {
    lappend access_masks $inst
  } else {
    lappend mask_words $inst
  }
}
set read_words [lmap endpoint $register_endpoints { database_register [lindex $endpoint 0] }]
set sram_pins {}
foreach endpoint $macro_endpoints {
  lassign $endpoint name pin
  foreach found [get_pins -quiet "$name/A_DIN*"] {
    lappend sram_pins $found
  }
}
set sram_pins [lsort -unique $sram_pins]
set gates [lmap inst $::added_insts { if {[is_clock_gate [$inst getMaster]]} { set inst } else continue }]

set path_rows {}
load_mode func
read_corners after
foreach {label pins from} [list \
    "mask word D" [pins_of $mask_words D] {} \
    "mask word reset" [pins_of $mask_words RESET_B] {} \
    "mask word clock gate enable" [pins_of $gates GATE] {} \
    "access_mask D" [pins_of $access_masks D] {} \
    "access_mask to SRAM data pins" $sram_pins [pins_of $access_masks CLK] \
    "SRAM data pins, every path" $sram_pins {} \
    "read word D" [pins_of $read_words D] {}] {
  lappend path_rows [list func $label [worst $pins $from max slow] [worst $pins $from min fast]]
}

# Slew and capacitance at the slow corner, and fanout without antenna diodes, which the timer
# counts as loads. The output pads' pins carry the board's 10 pF above their Liberty limits and
# are left to sign-off, which judges them by their tables.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -corner slow
set text [sta::redirect_string_end]
set electrical {}
foreach line [split $text "\n"] {
  if {[string match *VIOLATED* $line] && ![regexp {^\s*(g_pad_|u_pad_)} $line]} {
    lappend electrical [string trim $line]
  }
}
foreach net [$block getNets] {
  if {[signal_net $net] && [load_count $net] > 8} {
    lappend electrical "[$net getName] fanout [load_count $net] (at most 8)"
  }
}
foreach line $electrical {
  utl::warn FLW 870 "electrical limit missed: $line"
}
load_mode shift
read_corners after
set hop_pins [lmap iterm $::new_hops {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
lappend path_rows [list shift "new scan hops" [worst $hop_pins {} max slow] [worst $hop_pins {} min fast]]
lappend path_rows [list shift "access_mask to SRAM data pins" [worst $sram_pins [pins_of $access_masks CLK] max slow] \
  [worst $sram_pins [pins_of $access_masks CLK] min fast]]
load_mode flow
read_corners after
step_done "extraction and timing after"

# SUMMARY
set summary [open $::env(REPORTS_DIR)/mask_eco.txt w]
puts $summary [format "%-6s %-8s %9s %9s %6s %9s %6s" mode when setup tns ends hold ends]
foreach mode {func shift flow} {
  foreach when {before after} {
    set row [dict get $::figures $when $mode]
    puts $summary [format "%-6s %-8s %9s %9s %6s %9s %6s" $mode $when [dict get $row setup] [dict get $row tns] \
      [dict get $row setup_ends] [dict get $row hold] [dict get $row hold_ends]]
  }
}
puts $summary ""
puts $summary [format "%-6s %-32s %11s %11s" mode "new paths" "setup slow" "hold fast"]
foreach row $path_rows {
  puts $summary [format "%-6s %-32s %11s %11s" {*}$row]
}
puts $summary ""
puts $summary "cells added [llength $added] ($added_masters), resized $resized, moved $moved, removed $removed besides fill"
puts $summary "nets routed $rerouted, and $::router_nets more after router stops, router violations\
  [llength $eco_violations] of the change and [llength $frozen_violations] of the frozen design"
foreach line $frozen_violations {
  puts $summary "frozen design: $line"
}
puts $summary "antenna rounds $antenna_rounds, antenna nets left $antenna_nets"
puts $summary "electrical misses at the slow corner [llength $electrical]"
foreach line $electrical {
  puts $summary "electrical: $line"
}
puts $summary "scan chains $lengths_before before, $lengths_after after"
foreach move $::moves {
  puts $summary "moved: $move"
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/mask_eco.txt]

# CONSTRAINTS
# Mode flow is loaded last, so the written constraints are the flow's. The final report and the
# GDS merge read 6_1_fill.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
