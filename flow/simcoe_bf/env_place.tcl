# ENV_OUT CORNER
# env_out is gathered into the south-east corner under the lanes, beside the lower east pads.
# Left where the global placer puts it, it spreads along the whole east side after its upper
# pads, its leaf clock nets cross the hub, and its clock slew and the out_clk divider's port
# skew miss. Each cell keeps its place relative to the others, and detailed placement
# legalizes them. A placement region would do the same, but the global placer counts every
# placement blockage of the core as fixed area inside a region, and its timing-driven pass
# then crashed (signal 6 in Rebuffer::fullyRebuffer).
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bf_lane"} { set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin])}] }
}
set corner_x1 [expr {[$core xMax] - [ord::microns_to_dbu 350.0]}]
set corner_y1 [$core yMin]
set corner_x2 [expr {[$core xMax] - [ord::microns_to_dbu 10.0]}]
set corner_y2 [expr {$lane_bottom - [ord::microns_to_dbu 10.0]}]

set cells {}
foreach inst [$block getInsts] {
  if {[string match u_env.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { lappend cells $inst }
}
if {![llength $cells]} { utl::error FLW 310 "no placed env_out cell" }
# Buffers that timing-driven placement put on env_out's nets would stay behind, so they are
# removed first, and repair_design after global placement buffers the nets again where the
# cells now are.
set env_names [dict create]
foreach inst $cells { dict set env_names [$inst getName] 1 }
set buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[dict exists $env_names [[$other getInst] getName]]} {
        lappend buffers [$inst getName]
        break
      }
    }
  }
}
set buffers [lsort -unique $buffers]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
utl::info FLW 312 "[llength $buffers] buffers on env_out's nets removed"

set xs [lmap inst $cells { lindex [$inst getLocation] 0 }]
set ys [lmap inst $cells { lindex [$inst getLocation] 1 }]
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
foreach inst $cells x $xs y $ys {
  set master [$inst getMaster]
  set fx [expr {$x1 > $x0 ? double($x - $x0) / ($x1 - $x0) : 0.5}]
  set fy [expr {$y1 > $y0 ? double($y - $y0) / ($y1 - $y0) : 0.5}]
  set new_x [expr {round($corner_x1 + $fx * ($corner_x2 - $corner_x1 - [$master getWidth]))}]
  set new_y [expr {round($corner_y1 + $fy * ($corner_y2 - $corner_y1 - [$master getHeight]))}]
  $inst setLocation $new_x $new_y
}
utl::info FLW 311 "[llength $cells] env_out cells gathered from x [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1], y [ord::dbu_to_microns $y0] to [ord::dbu_to_microns $y1] into x [ord::dbu_to_microns $corner_x1] to [ord::dbu_to_microns $corner_x2], y [ord::dbu_to_microns $corner_y1] to [ord::dbu_to_microns $corner_y2]"
