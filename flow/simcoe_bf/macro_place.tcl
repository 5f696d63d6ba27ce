# SIZES
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]

# Hooks are sourced inside a proc, so what put shares is global.
set ::macro_origin [list [$core xMin] [$core yMin]]
set ::macro_grid [list [ord::microns_to_dbu 0.48] [ord::microns_to_dbu 3.78]]

# Planned gaps in um, from the floorplan table of the specification.
set north_gap [ord::microns_to_dbu 40.0]       ;# centre gap in the north row
set north_channel [ord::microns_to_dbu 180.0]  ;# between the north row and the second row
# The west corridor is 39 um rather than the plan's 60, because at three lanes the 1,633 um core
# has room for a 120 um hub only that way. It still carries the west pads' few signals south.
set tower_west [ord::microns_to_dbu 39.0]      ;# corridor west of the bank tower
set south_least [ord::microns_to_dbu 250.0]    ;# south band below the tower and the lanes
set lane_gap [ord::microns_to_dbu 7.56]        ;# two rows between lanes
set bank_gap [ord::microns_to_dbu 20.0]        ;# between the two banks of a row
set bank_channel [ord::microns_to_dbu 120.0]   ;# channels N and S
# In route run 3 the crossbar hub was filled to 80 to 100% in 20 um bins after repair, and the
# detailed route and both ECOs stalled where channel S opens into it. The lanes stand 25 um clear
# of the east core edge rather than 50, which widens the hub by 25 um; the strip still carries
# the east pads' out_data wires past the lanes.
set lane_east [ord::microns_to_dbu 25.0]       ;# lanes clear of the east core edge
set hub_least [ord::microns_to_dbu 120.0]      ;# crossbar hub column

# MACROS BY QUERY
set banks [dict create]
set history [dict create]
set lanes [dict create]
set coef ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -- [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist {
      if {[regexp {g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_sram[./]u_macro$} $name -> index]} {
        dict set banks $index $inst
      } elseif {[regexp {u_ctrl[./]u_coef[./]u_macro$} $name]} {
        set coef $inst
      }
    }
    RM_IHPSG13_1P_256x64_c2_bm_bist {
      if {[regexp {u_mf[./]u_history_(\d+)[./]u_macro$} $name -> index]} { dict set history $index $inst }
    }
    bf_lane {
      if {[regexp {^u_lane_(\d+)$} $name -> index]} { dict set lanes $index $inst }
    }
  }
}
if {[dict size $banks] != 8 || [dict size $history] != 3 || $coef eq "" || [dict size $lanes] == 0} {
  utl::error FLW 201 "expected 8 banks, 3 filter SRAMs, the coefficient SRAM and the lanes; found [dict size $banks], [dict size $history], '$coef', [dict size $lanes]"
}

# Offsets are in database units from the core's lower left corner. An offset that is not
# flush with a core edge is rounded down to the site or row grid, which lies on the
# manufacturing grid. Flush offsets are on that grid because the core and macro sizes are.
proc put {inst x y orient {flush {}}} {
  lassign $::macro_origin origin_x origin_y
  lassign $::macro_grid grid_x grid_y
  if {"x" ni $flush} { set x [expr {$x / $grid_x * $grid_x}] }
  if {"y" ni $flush} { set y [expr {$y / $grid_y * $grid_y}] }
  $inst setOrient $orient
  $inst setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
  $inst setPlacementStatus FIRM
  utl::info FLW 202 "[format %-36s [$inst getName]] $orient at [ord::dbu_to_microns [expr {$origin_x + $x}]] [ord::dbu_to_microns [expr {$origin_y + $y}]]"
}

proc width {inst} { return [[$inst getMaster] getWidth] }
proc height {inst} { return [[$inst getMaster] getHeight] }

# NORTH ROW
# Filter SRAMs 0 and 1 sit flush with the north edge, pins down into the north channel.
set mf0 [dict get $history 0]
set mf1 [dict get $history 1]
set mf2 [dict get $history 2]
set north_y [expr {$core_height - [height $mf0]}]
put $mf0 [expr {$core_width / 2 - $north_gap / 2 - [width $mf0]}] $north_y R0 y
put $mf1 [expr {$core_width / 2 + $north_gap / 2}] $north_y R0 y

# SECOND ROW
# The coefficient SRAM and filter SRAM 2 face the channel with pins up, flush west and east.
set second_y [expr {$north_y - $north_channel - [height $mf2]}]
set second_y [expr {$second_y / [lindex $::macro_grid 1] * [lindex $::macro_grid 1]}]
put $coef 0 $second_y MX x
put $mf2 [expr {$core_width - [width $mf2]}] $second_y MX x

# LANE COLUMN
# Lanes are stacked under filter SRAM 2, all R0 with pins west. What is left below them is the
# south band, and the bank tower starts at the same height.
set lane_count [dict size $lanes]
set lane_width [width [dict get $lanes 0]]
set lane_height [height [dict get $lanes 0]]
set lane_x [expr {$core_width - $lane_east - $lane_width}]
set lane_top [expr {$second_y - $lane_gap}]
set tower_south [expr {$lane_top - $lane_count * $lane_height - ($lane_count - 1) * $lane_gap}]
set tower_south [expr {$tower_south / [lindex $::macro_grid 1] * [lindex $::macro_grid 1]}]
if {$tower_south < $south_least} {
  utl::error FLW 204 "$lane_count lanes leave a south band of [ord::dbu_to_microns $tower_south] um"
}
for {set index 0} {$index < $lane_count} {incr index} {
  put [dict get $lanes $index] $lane_x [expr {$lane_top - ($index + 1) * $lane_height - $index * $lane_gap}] R0 y
}

# BANK TOWER
# From south to north: banks 6,7 (pins up), channel S, banks 4,5 (pins down) back to back
# with banks 2,3 (pins up), channel N, banks 0,1 (pins down). Even banks are on the west.
set bank_width [width [dict get $banks 0]]
set bank_height [height [dict get $banks 0]]
# Rows 4,5 and 2,3 stand back to back. The SRAM draws metal up to its edge, and both SRAMs
# carry NWell at the facing edges, so the rows stand apart by the larger of the kit's NWell
# spacing (NW.b1, by query from the kit's rule table) and the largest minimum spacing of the
# layers that the SRAM obstructs. Route run 3 stood them 0.21 um apart (the metal spacing
# alone) and the chip DRC read 898 NW.b1 markers there. The gap leaves no room for a row.
source [file join [file dirname [info script]] .. common kit_rules.tcl]
set back_gap 0
foreach box [[[dict get $banks 0] getMaster] getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    set back_gap [expr {max($back_gap, [$layer getSpacing])}]
  }
}
if {$back_gap == 0} { utl::error FLW 207 "no spacing rule found for the SRAM's obstruction layers" }
set back_gap [expr {max($back_gap, [ord::microns_to_dbu [kit_rule NW_b1]])}]
utl::info FLW 208 "banks 4,5 and 2,3 stand [ord::dbu_to_microns $back_gap] um apart"
set tower_rows [list \
  {6 7} MX $tower_south \
  {4 5} R0 [expr {$tower_south + $bank_height + $bank_channel}] \
  {2 3} MX [expr {$tower_south + 2 * $bank_height + $bank_channel + $back_gap}] \
  {0 1} R0 [expr {$tower_south + 3 * $bank_height + 2 * $bank_channel + $back_gap}]]
# Rows are stacked exactly, since the SRAM height is not a whole number of rows.
foreach {pair orient y} $tower_rows {
  lassign $pair west east
  put [dict get $banks $west] $tower_west $y $orient y
  put [dict get $banks $east] [expr {$tower_west + $bank_width + $bank_gap}] $y $orient y
}
set tower_east [expr {$tower_west + 2 * $bank_width + $bank_gap}]
set tower_north [expr {$tower_south + 4 * $bank_height + 2 * $bank_channel + $back_gap}]
if {$tower_north > $second_y} { utl::error FLW 203 "the bank tower runs into the second SRAM row" }
set hub_width [expr {$lane_x - $tower_east}]
if {$hub_width < $hub_least} { utl::error FLW 205 "the crossbar hub is [ord::dbu_to_microns $hub_width] um wide" }
utl::info FLW 206 "south band [ord::dbu_to_microns $tower_south] um, crossbar hub [ord::dbu_to_microns $hub_width] um"
