source [file join [file dirname [info script]] handoff_interface.tcl]

proc fail {message} {
  puts "pad_list: FAIL $message"
  exit 1
}

set database $::env(PAD_LIST_ODB)
set output $::env(PAD_LIST_OUT)
if {![file isfile $database]} {
  fail "missing $database"
}
if {[catch {interface_pads $::env(PAD_LIST_INTERFACE)} interface]} {
  fail "$::env(PAD_LIST_INTERFACE): $interface"
}
if {[catch {read_db $database} message]} {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_side [ord::dbu_to_microns [$die dx]]

# FUNCTIONS
# Signal pads take the function that the interface gives their port.
set functions [dict create VDD "core supply, 1.2 V" VSS "core ground" IOVDD "I/O supply, 3.3 V" IOVSS "I/O ground"]
dict for {side ports} [dict get $interface sides] {
  foreach port $ports {
    dict set functions [lindex $port 0] [lindex $port 2]
  }
}

# PADS
# Corner and filler cells carry the spacer class and are left out. Each pad cell's port or
# supply net is read from its bond pad, which place_bondpad names after the cell.
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} continue
  set name [$inst getName]
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL" || [llength [$bond getITerms]] != 1} {
    fail "pad $name has no bond pad IO_BOND_$name"
  }
  set net [[lindex [$bond getITerms] 0] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    fail "bond pad of $name reaches no single port"
  }
  set bterm [lindex [$net getBTerms] 0]
  set port [$bterm getName]
  switch [$net getSigType] {
    POWER { set direction power }
    GROUND { set direction ground }
    default { set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]] }
  }
  set function "not in the interface"
  if {[dict exists $functions $port]} {
    set function [dict get $functions $port]
  }

  # Side of the die edge nearest the cell, and the distance along that side from its start.
  set box [$inst getBBox]
  set gaps [dict create west [$box xMin] east [expr {[$die xMax] - [$box xMax]}] \
    south [$box yMin] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {$side in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set bond_box [$bond getBBox]
  set centre [format "%.1f, %.1f" [ord::dbu_to_microns [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]]
  lappend pads [list $side $along $port $direction [$master getName] [string map {\\ ""} $name] $centre $function]
}
if {![llength $pads]} {
  fail "no pad cells in $database"
}

# TABLE
set rows {}
foreach side {west south east north} {
  set order 0
  foreach pad [lsort -index 1 -integer [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad side along port direction cell name centre function
    lappend rows [list $side [incr order] "``$port``" $direction "``$cell``" "``$name``" $centre $function]
  }
}
set header {side order port direction {pad cell} instance {bond pad (um)} function}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
proc table_line {widths cells} {
  set line {}
  foreach width $widths cell $cells {
    lappend line [format "%-*s" $width $cell]
  }
  string trimright [join $line "  "]
}
set border [table_line $widths [lmap width $widths {string repeat = $width}]]

set file [open $output w]
puts $file "Pads are counted along each side from its start corner: the south-west corner for the west and"
puts $file "south sides, the south-east corner for the east side and the north-west corner for the north"
puts $file "side. Bond pad centres are in um from the south-west corner of the [format %.1f $die_side] um die."
puts $file ""
puts $file $border
puts $file [table_line $widths $header]
puts $file $border
foreach row $rows {
  puts $file [table_line $widths $row]
}
puts $file $border
close $file
puts "pad_list: [llength $rows] pads from $database in $output"
