# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# TopMetal1 straps are the lane's supply pins, joined from the top's
# TopMetal2. The Metal5 straps are drawn after pdngen (metal5_straps.tcl).
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -spacing 10.0 \
  -pitch 60.0 -offset 20.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}
