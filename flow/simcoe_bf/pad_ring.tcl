# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO ROWS
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pad order per side, west and east from south to north, south and north from west to east.
# Names in braces are ports; supply pads are named by kind. The middle group of each side is
# centred on the side, so the supply pads sit at its middle and core_clk at the north centre.
set pad_order {
  IO_WEST  {{adc_a_data[11]} {adc_a_data[10]} {adc_a_data[9]} {adc_a_data[8]} {adc_a_data[7]} {adc_a_data[6]} {adc_a_data[5]}}
           {iovdd vdd vss iovss}
           {{adc_a_data[4]} {adc_a_data[3]} {adc_a_data[2]} {adc_a_data[1]} {adc_a_data[0]} adc_clk adc_a_fsync}
  IO_SOUTH {{adc_b_data[11]} {adc_b_data[10]} {adc_b_data[9]} {adc_b_data[8]} {adc_b_data[7]} {adc_b_data[6]} {adc_b_data[5]}}
           {iovdd vdd vss iovss}
           {{adc_b_data[4]} {adc_b_data[3]} {adc_b_data[2]} {adc_b_data[1]} {adc_b_data[0]} adc_b_fsync test_mode scan_en}
  IO_EAST  {{out_data[7]} {out_data[6]} {out_data[5]} {out_data[4]} {out_data[3]} {out_data[2]}}
           {iovdd vdd vss iovss}
           {{out_data[1]} {out_data[0]} out_clk out_line_start out_valid irq}
  IO_NORTH {spi_sck spi_cs_n spi_mosi spi_miso}
           {iovdd vdd core_clk vss iovss}
           {rst_n ping_trig}
}

# PADS BY QUERY
# Hooks are sourced inside a proc, so what the procs below share is global.
set ::pad_block [ord::get_db_block]
set ::pad_supply_master {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
set ::pad_supplies [dict create vdd {} vss {} iovdd {} iovss {}]
foreach inst [$::pad_block getInsts] {
  dict for {kind master} $::pad_supply_master {
    if {[[$inst getMaster] getName] eq $master} { dict lappend ::pad_supplies $kind $inst }
  }
}

proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 101 "port $port not found" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return $inst }
  }
  utl::error FLW 102 "port $port has no pad cell"
}

# A supply pad named for its side (u_pad_vdd_west) goes to that side, else any of its kind.
# One missing from the netlist is created here; it has no signal pin, so the netlist is unchanged.
proc supply_pad {kind side} {
  set name "u_pad_${kind}_[string tolower [string range $side 3 end]]"
  set free [dict get $::pad_supplies $kind]
  set index [lsearch -glob [lmap inst $free { $inst getName }] "$name*"]
  if {$index < 0 && [llength $free]} { set index 0 }
  if {$index >= 0} {
    dict set ::pad_supplies $kind [lreplace $free $index $index]
    return [lindex $free $index]
  }
  set master [[ord::get_db] findMaster [dict get $::pad_supply_master $kind]]
  return [odb::dbInst_create $::pad_block $master $name]
}

# PLACEMENT ALONG EACH SIDE
set die [$::pad_block getDieArea]
set die_side [ord::dbu_to_microns [$die dx]]
set first [expr {$io_offset + $::env(IO_LENGTH)}]
set last [expr {$die_side - $first}]
set middle [expr {$die_side / 2.0}]
set ::pad_width $::env(IO_WIDTH)
set group_pitch [expr {$::pad_width + 10.0}]

# Pads may stand 2 um apart (one Filler400). The south side's eight pads east of the supplies
# need 83.3 um of pitch on the 2,343 um die.
proc pad_spread {side names start end} {
  set pitch [expr {($end - $start) / [llength $names]}]
  if {$pitch < $::pad_width + 2.0} { utl::error FLW 103 "$side: [llength $names] pads do not fit in [expr {$end - $start}] um" }
  set index 0
  foreach name $names {
    pad_place $side $name [expr {$start + ($index + 0.5) * $pitch}]
    incr index
  }
}

proc pad_place {side name centre} {
  if {$name in {vdd vss iovdd iovss}} {
    set inst [supply_pad $name $side]
  } else {
    set inst [pad_of_port $::pad_block $name]
  }
  place_pad -row $side -location [expr {round($centre - $::pad_width / 2.0)}] [$inst getName]
}

foreach {side before group after} $pad_order {
  set group_width [expr {[llength $group] * $group_pitch - 10.0}]
  set group_start [expr {$middle - $group_width / 2.0}]
  pad_spread $side $before $first [expr {$group_start - 10.0}]
  set index 0
  foreach name $group {
    pad_place $side $name [expr {$group_start + $index * $group_pitch + $::pad_width / 2.0}]
    incr index
  }
  pad_spread $side $after [expr {$group_start + $group_width + 10.0}] $last
}

foreach {kind left} $::pad_supplies {
  if {[llength $left]} { utl::error FLW 104 "[llength $left] $kind pads are left over" }
}

# CORNERS, FILLERS, BOND PADS
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $side {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows
