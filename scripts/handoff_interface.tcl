# RESTRUCTUREDTEXT
# Body of the section titled title, up to the next title of any level.
proc rst_section {text title} {
  set lines [split $text "\n"]
  set body {}
  set inside 0
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    set heading [expr {[string trim $line] ne "" && [regexp {^([-=~^"])\1+$} $next]
      && [string length $next] >= [string length $line]}]
    if {$heading && $inside} {
      break
    }
    if {$heading && $line eq $title} {
      set inside 1
      incr index
      continue
    }
    if {$inside} {
      lappend body $line
    }
  }
  if {!$inside} {
    error "no section titled \"$title\""
  }
  return [join $body "\n"]
}

# Rows of the first simple table in text, each a list of cells. Columns are taken from the
# border lines, the last running to the end of the line, and a row with an empty first cell
# continues the row above.
proc rst_table {text} {
  set borders 0
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^=+( +=+)+ *$} $line]} {
      if {$borders == 0} {
        set columns {}
        foreach span [regexp -all -indices -inline {=+} $line] {
          lappend columns [lindex $span 0]
        }
      }
      incr borders
      if {$borders == 3} {
        return $rows
      }
      continue
    }
    if {$borders != 2 || [string trim $line] eq ""} {
      continue
    }
    set cells {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
      set first [lindex $columns $column]
      set last end
      if {$column + 1 < [llength $columns]} {
        set last [expr {[lindex $columns [expr {$column + 1}]] - 1}]
      }
      lappend cells [string trim [string range $line $first $last]]
    }
    if {[lindex $cells 0] eq "" && [llength $rows]} {
      set row [lindex $rows end]
      for {set column 1} {$column < [llength $cells]} {incr column} {
        if {[lindex $cells $column] ne ""} {
          lset row $column [string trim "[lindex $row $column] [lindex $cells $column]"]
        }
      }
      lset rows end $row
    } elseif {[lindex $cells 0] eq ""} {
      error "table row without a first cell: $line"
    } else {
      lappend rows $cells
    }
  }
  error "no whole simple table (found $borders of its 3 border lines)"
}

proc literal {cell} {
  string map {`` ""} $cell
}

# INTERFACE PADS
# Returns a dictionary: sides (side to a list of {port direction function}, bus bits in the
# table's order), counts (side to pad count, with total), input_cell, output_cell and
# supply_cells, as the section "Pads" of the interface states them.
proc interface_pads {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set section [rst_section $text Pads]
  set prose [regsub -all {\s+} $section " "]

  set pattern {(\d+) pads: (\d+) on the west side, (\d+) on the south, (\d+) on the east and (\d+) on the north}
  if {![regexp $pattern $prose -> total west south east north]} {
    error "no pad count per side in the section Pads"
  }
  set counts [dict create total $total west $west south $south east $east north $north]
  if {![regexp {Inputs use ``(\S+)`` and outputs ``(\S+)``} $prose -> input_cell output_cell]} {
    error "no input and output pad cells named in the section Pads"
  }
  if {![regexp {Each side has one (.*?) at its middle} $prose -> supplies]} {
    error "no supply pads per side named in the section Pads"
  }
  set supply_cells [regexp -all -inline {``[^`]+``} $supplies]
  set supply_cells [lmap cell $supply_cells {literal $cell}]

  set sides [dict create]
  foreach row [rst_table $section] {
    if {[llength $row] != 4} {
      error "pad table row with [llength $row] columns: $row"
    }
    lassign $row side port direction function
    set port [literal $port]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend sides $side [list "$bus\[$bit\]" $direction $function]
      }
    } elseif {[regexp {^\w+$} $port]} {
      dict lappend sides $side [list $port $direction $function]
    } else {
      error "pad table port not understood: $port"
    }
  }
  dict create sides $sides counts $counts input_cell $input_cell output_cell $output_cell \
    supply_cells $supply_cells
}
