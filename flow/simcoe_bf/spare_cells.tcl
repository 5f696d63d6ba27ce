set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# MACROS BY QUERY
set banks [dict create]
set history [dict create]
set coef ""
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp {g_bank\\?\[(\d+)\\?\][./]u_bank[./]u_sram[./]u_macro$} $name -> index]} {
    dict set banks $index $outline
  } elseif {[regexp {u_mf[./]u_history_(\d+)[./]u_macro$} $name -> index]} {
    dict set history $index $outline
  } elseif {[regexp {u_ctrl[./]u_coef[./]u_macro$} $name]} {
    set coef $outline
  } elseif {[[$inst getMaster] getName] eq "bf_lane"} {
    lappend lanes $outline
  }
}

# REGIONS
# One group of spares sits in each region of the floorplan. Points are in database units.
lassign [dict get $banks 6] tower_west tower_south
lassign [dict get $banks 1] - - tower_east tower_north
lassign [dict get $history 0] - north_bottom
lassign $coef - second_bottom - second_top
set lane_west [lindex [lindex $lanes 0] 0]
set core_west [$core xMin]
set core_east [$core xMax]
set core_south [$core yMin]
set core_width [$core dx]
set north_y [expr {($second_top + $north_bottom) / 2}]
set south_y [expr {($core_south + $tower_south) / 2}]
set tower_x [expr {($tower_west + $tower_east) / 2}]
set tower_y [expr {($tower_south + $tower_north) / 2}]

# The bank channels keep their spares in the band at the lower row of SRAM pins, beside the
# write port, because the middle of each channel is blocked.
set channel_s [expr {[lindex [dict get $banks 6] 3] + ([lindex [dict get $banks 4] 1] - [lindex [dict get $banks 6] 3]) / 10}]
set channel_n [expr {[lindex [dict get $banks 2] 3] + ([lindex [dict get $banks 0] 1] - [lindex [dict get $banks 2] 3]) / 10}]

set regions [list \
  ctrl        [expr {$core_west + $core_width / 6}] $north_y \
  clocks      [expr {$core_west + $core_width / 2}] $north_y \
  filter      [expr {$core_east - $core_width / 6}] $north_y \
  above_tower $tower_x [expr {($tower_north + $second_bottom) / 2}] \
  channel_n   $tower_x $channel_n \
  channel_s   $tower_x $channel_s \
  hub         [expr {($tower_east + $lane_west) / 2}] $tower_y \
  corridor    [expr {($core_west + $tower_west) / 2}] $tower_y \
  capture_a   [expr {$core_west + $core_width / 6}] $south_y \
  capture_b   [expr {$core_west + $core_width / 2}] $south_y \
  output      [expr {$core_east - $core_width / 6}] $south_y]

# CLOCK FOR SPARE FLOPS
set clock_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$clock_net eq ""} { utl::error FLW 501 "no core_clk pad" }

# SPARE GROUPS
# Each group holds two flops, two NAND2, two NOR2, two inverters and a mux, with every input
# tied by its own tie cells (eight loads each at most, the kit's fanout limit). The combinational
# spares and the tie cells are dont_touch, so repair keeps them. The flops are left free,
# because the tree builder stops on a dont_touch sink, and they take the free core clock.
set group {
  sg13g2_dfrbpq_1 flop 2
  sg13g2_nand2_1 nand 2
  sg13g2_nor2_1 nor 2
  sg13g2_inv_1 inverter 2
  sg13g2_mux2_1 mux 1
}
set low_pins {D A B A0 A1 S}
set spares 0
set untouched {}
foreach {region x y} $regions {
  set cells {}
  foreach {master kind count} $group {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] "spare_${region}_${kind}_$index"]
    }
  }
  set ties {}
  set low_loads 8
  set low_net ""
  set high_net [odb::dbNet_create $block "spare_${region}_high"]
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "spare_${region}_tie_high"]
  [$high findITerm L_HI] connect $high_net
  lappend ties $high
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        $iterm connect $high_net
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin in $low_pins} {
        if {$low_loads == 8} {
          set low_net [odb::dbNet_create $block "spare_${region}_low_[llength $ties]"]
          set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${region}_tie_low_[llength $ties]"]
          [$low findITerm L_LO] connect $low_net
          lappend ties $low
          set low_loads 0
        }
        $iterm connect $low_net
        incr low_loads
      }
    }
  }

  # The group is set out in one row from the region's point; detailed placement legalizes it.
  set offset 0
  foreach inst [concat $ties $cells] {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    if {![string match sg13g2_dfrbpq* [[$inst getMaster] getName]]} {
      lappend untouched $inst
    }
    incr spares
  }
}

# global_connect passes over dont_touch cells, so the supplies are joined first.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

utl::info FLW 502 "$spares spare cells in [expr {[llength $regions] / 3}] regions"
