# MACRO ANTENNA DIODES
# The lane's abstract has no antenna values, so the router cannot see the gate area behind a
# lane input or the diffusion behind a lane output. Every net that enters a lane gets an
# sg13g2_antennanp at the lane pin, and every gate that a lane output drives gets one beside it.
# Each diode records the pin that it protects (antenna_pin), so that an ECO that moves the pin
# to another net takes the diode along.
source [file join [file dirname [info script]] .. common kit_rules.tcl]
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set offset [ord::microns_to_dbu 3.0]

proc add_diode {name net pin x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  odb::dbStringProperty_create $diode antenna_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

set count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "bf_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set targets {}
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend targets $iterm [expr {[$box xMin] - $offset}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$lane getMaster]} continue
        lassign [[$load getInst] getLocation] x y
        lappend targets $load [expr {$x - $offset}] $y
      }
    }
    foreach {pin x y} $targets {
      add_diode "lane_antenna_$count" $net $pin $x $y
      incr count
    }
  }
}
utl::info FLW 501 "$count antenna diodes at lane pins and at the gates that lanes drive"

# SRAM INPUTS
# The SRAM's own wire from an input pin to its gates takes up to 41% of the antenna limit, and
# check_antennas does not count it, so a routed Metal2 stub at the pin can break the rule in the
# GDS (234 against 200 on a filter SRAM's A_ADDR[4]). Every SRAM input gets a diode just outside
# the macro's keep-out, in front of the pin, so that the pin's lowest metal already joins
# diffusion. A pin tied by a tie cell within 20 um has that diffusion already.
set keep_out [ord::microns_to_dbu [expr {[kit_rule NW_b1] + 1.0}]]
set tie_reach [ord::microns_to_dbu 20.0]
set sram_count 0
set tied 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  set outline [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near_tie 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        lassign [[$other getInst] getLocation] tx ty
        if {abs($tx - $x) + abs($ty - $y) <= $tie_reach} {
          set near_tie 1
        }
      }
    }
    if {$near_tie} {
      incr tied
      continue
    }
    if {[$box yMin] <= [$outline yMin]} {
      set y [expr {[$outline yMin] - $keep_out - [$::diode_master getHeight]}]
    } elseif {[$box yMax] >= [$outline yMax]} {
      set y [expr {[$outline yMax] + $keep_out}]
    } elseif {[$box xMin] <= [$outline xMin]} {
      set x [expr {[$outline xMin] - $keep_out - [$::diode_master getWidth]}]
    } else {
      set x [expr {[$outline xMax] + $keep_out}]
    }
    add_diode "sram_antenna_$sram_count" $net $iterm $x $y
    incr sram_count
  }
}
utl::info FLW 502 "$sram_count antenna diodes at SRAM inputs, $tied inputs left to their tie cells"

detailed_placement
check_placement
global_connect
