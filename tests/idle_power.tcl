# DESIGN
read_liberty $env(POWER_LIBERTY)
read_verilog $env(POWER_LANE_NETLIST)
read_verilog $env(POWER_NETLIST)

# SRAM macros and pads have no Liberty here, so they link as black boxes and
# add no power. Only the standard cells of the top and of every lane remain.
link_design simcoe_bf

# PARASITICS
if {$env(POWER_SPEF) ne ""} {
  read_spef $env(POWER_SPEF)
}
if {$env(POWER_LANE_SPEF) ne ""} {
  foreach lane [get_cells -hierarchical -filter "ref_name == bf_lane"] {
    read_spef -path [get_full_name $lane] $env(POWER_LANE_SPEF)
  }
}

# ACTIVITY
read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
report_activity_annotation

# POWER
report_power -digits 6
