# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal5 runs parallel to the Metal1 rails, so sparse upright Metal4 straps
# join the two. The Metal5 straps are the tile's supply pins, and the top's
# TopMetal1 straps land on them.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.8 -pitch 100.8 -offset 25.2
add_pdn_stripe -grid tile -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
