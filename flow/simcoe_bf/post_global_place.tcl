set hooks [file dirname [info script]]
source $hooks/env_place.tcl
source $hooks/scan_stitch.tcl
