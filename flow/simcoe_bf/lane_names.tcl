# LANE INSTANCE NAMES
# Flat synthesis prefixes each lane with its generate block (g_lane[0].u_lane_0). The lanes
# are renamed u_lane_0 to u_lane_<N-1>, the names that sign-off and the floorplan use.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "bf_lane"} continue
  set name [$inst getName]
  if {[regexp {(u_lane_\d+)$} $name -> short] && $short ne $name} {
    utl::info FLW 301 "lane $name renamed $short"
    $inst rename $short
  }
}
