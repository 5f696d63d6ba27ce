# A copy of the placed chip with chain 2 cut after its first flop, that flop's enable taken
# from the scan_en pad ahead of its test_mode gate, bank 0 mirrored and bank 2 moved down onto
# bank 4 and a row laid against bank 6's top edge, as a bad input that check_floorplan.tcl must
# reject.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set start ""
foreach iterm [[[$block findBTerm "adc_b_data\[2\]"] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set start [[[$iterm getInst] findITerm p2c] getNet]
  }
}
# On a routed database the chain input passes hold delay cells first.
set first ""
for {set depth 0} {$depth < 32 && $first eq ""} {incr depth} {
  set next ""
  foreach iterm [$start getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set first [$iterm getInst] }
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$next eq ""} break
  set start $next
}
if {$first eq ""} { error "floorplan_bad_top: no first flop on chain 2" }
set cut [odb::dbNet_create $block check_cut_chain]
set net [[$first findITerm Q] getNet]
set cuts 0
for {set depth 0} {$depth < 32 && !$cuts} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $cut
      incr cuts
    }
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$next eq ""} break
  set net $next
}
if {!$cuts} { error "floorplan_bad_top: no second flop on chain 2" }

set scan_pad_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set scan_pad_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_pad_net eq ""} { error "floorplan_bad_top: scan_en has no pad" }
[$first findITerm SCE] disconnect
[$first findITerm SCE] connect $scan_pad_net

foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[0\\?\][./]u_bank[./]u_sram[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
set lower ""
set upper ""
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[4\\?\][./]u_bank[./]u_sram[./]u_macro$} [$inst getName]]} { set lower $inst }
  if {[regexp {g_bank\\?\[2\\?\][./]u_bank[./]u_sram[./]u_macro$} [$inst getName]]} { set upper $inst }
}
$upper setPlacementStatus PLACED
$upper setLocation [lindex [$upper getLocation] 0] [[$lower getBBox] yMax]
$upper setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[6\\?\][./]u_bank[./]u_sram[./]u_macro$} [$inst getName]]} {
    set edge [$inst getBBox]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    odb::dbRow_create $block check_near_row $site [$edge xMin] [$edge yMax] R0 HORIZONTAL \
      [expr {([$edge xMax] - [$edge xMin]) / [$site getWidth]}] [$site getWidth]
  }
}
write_db $::env(CHECK_BAD_ODB)
