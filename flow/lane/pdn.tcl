# Lane power grid

# Join the cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run Metal1 rails under TopMetal1 straps. The straps are the lane's supply
# pins, which the top reaches from TopMetal2.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 4.0 -pitch 40.32 -offset 10.08 -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

pdngen
