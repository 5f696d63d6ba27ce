# SCAN FLOPS
# Flops become scan flops in a session of their own, with no SDC loaded. scan_replace rebuilds
# each flop's pins, which drops them from every exception already read, and it fails on this
# kit once the power grid exists. Instance names are kept, so the SDC still finds them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
scan_replace
write_db $::env(RESULTS_DIR)/1_synth.odb
