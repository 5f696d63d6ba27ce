# Writes a copy of the placed lane with scan_out moved to the east edge, as a
# bad input that check_floorplan.tcl must reject.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm scan_out] getBPins] 0]
set box [$bpin getBBox]
set width [$box dx]
foreach shape [$bpin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $bpin [[$block getTech] findLayer Metal3] \
  [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
write_db $::env(CHECK_BAD_ODB)
