source [file join [file dirname [info script]] handoff_interface.tcl]

set failures 0
proc miss {message} {
  puts "pad_list: FAIL $message"
  incr ::failures
}

proc stop {message} {
  miss $message
  exit 1
}

if {[llength $argv] ni {2 3}} {
  stop "arguments: pad list, interface, and the document that carries the list (optional)"
}
lassign $argv pad_file interface_file document_file
foreach file [concat $pad_file $interface_file $document_file] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}
if {[catch {interface_pads $interface_file} interface]} {
  stop "$interface_file: $interface"
}
set channel [open $pad_file]
set pad_text [read $channel]
close $channel
if {[catch {rst_table $pad_text} rows]} {
  stop "$pad_file: $rows"
}

# PAD LIST
set sides {west south east north}
set pads [dict create]
foreach row $rows {
  if {[llength $row] != 8} {
    stop "$pad_file: row with [llength $row] columns: $row"
  }
  lassign $row side order port direction cell
  if {$side ni $sides || ![string is integer -strict $order]} {
    stop "$pad_file: row not understood: $row"
  }
  dict lappend pads $side [list $order [literal $port] $direction [literal $cell]]
}

# COUNTS
# The requirements fix 64 pads and at most 19 a side, and the interface gives each side's count.
set counts [dict get $interface counts]
if {[llength $rows] != 64 || [dict get $counts total] != 64} {
  miss "[llength $rows] pads in the list and [dict get $counts total] in the interface, 64 required"
}
foreach side $sides {
  set list [expr {[dict exists $pads $side] ? [dict get $pads $side] : {}}]
  if {[llength $list] > 19} {
    miss "$side side has [llength $list] pads, at most 19 allowed"
  }
  if {[llength $list] != [dict get $counts $side]} {
    miss "$side side has [llength $list] pads, the interface [dict get $counts $side]"
  }
  set index 0
  foreach pad $list {
    if {[lindex $pad 0] != [incr index]} {
      miss "$side side counts [lindex $pad 0] at place $index"
      break
    }
  }
}

# SIGNAL PADS
# Every port on its side in the table's order, with its direction and the pad cell that the
# interface names for that direction.
set cells [dict create in [dict get $interface input_cell] out [dict get $interface output_cell]]
set expected_sides [dict get $interface sides]
foreach side $sides {
  set list [expr {[dict exists $pads $side] ? [dict get $pads $side] : {}}]
  set signals [lsearch -all -inline -not -regexp -index 2 $list {^(power|ground)$}]
  set expected [expr {[dict exists $expected_sides $side] ? [dict get $expected_sides $side] : {}}]
  if {[llength $signals] != [llength $expected]} {
    miss "$side side has [llength $signals] signal pads, the interface [llength $expected]"
  }
  set index 0
  foreach pad $signals wanted $expected {
    incr index
    lassign $pad order port direction cell
    lassign $wanted wanted_port wanted_direction
    if {$pad eq "" || $wanted eq ""} break
    if {$port ne $wanted_port} {
      miss "$side signal pad $index is $port, the interface has $wanted_port"
      continue
    }
    if {$direction ne $wanted_direction} {
      miss "$port is $direction in the list, $wanted_direction in the interface"
    } elseif {$cell ne [dict get $cells $direction]} {
      miss "$port uses $cell, the interface names [dict get $cells $direction]"
    }
  }
}

# SUPPLY PADS
# One of each supply pad kind on every side. The interface leaves the kit's prefix off all
# but the first name, so names are compared without it.
proc bare {cell} {
  regsub {^sg13g2_} $cell ""
}
set wanted [lsort [lmap cell [dict get $interface supply_cells] {bare $cell}]]
foreach side $sides {
  set list [expr {[dict exists $pads $side] ? [dict get $pads $side] : {}}]
  set supplies [lsearch -all -inline -regexp -index 2 $list {^(power|ground)$}]
  set found [lsort [lmap pad $supplies {bare [lindex $pad 3]}]]
  if {$found ne $wanted} {
    miss "$side side has supply pads [join $found {, }], the interface one each of [join $wanted {, }]"
  }
}

# DOCUMENT
if {$document_file ne ""} {
  set channel [open $document_file]
  set document [read $channel]
  close $channel
  if {[string first [string trim $pad_text] $document] < 0} {
    miss "$document_file does not carry the list as written in $pad_file"
  }
}

if {$failures} {
  exit 1
}
puts "pad_list: PASS [llength $rows] pads, every side in the interface's order with its supply pads"
