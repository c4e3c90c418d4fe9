# Chip power grid

# Join the supply pins of cells, lanes and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the core ring on TopMetal1 and TopMetal2 in the 40 um between pads and
# core, joined to the pads' supply rails. Its 10 um wide rings keep 5 um
# apart, the kit's least space beside a TopMetal2 line wider than 5 um over a
# run of more than 50 um (TM2.bR), and end 32 um from the core edge, where the
# pad straps meet the outer ring. TopMetal1 straps run north-south and
# TopMetal2 straps east-west over the whole core, and Metal1 carries the rails.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 7.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 20.16 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.48 -offset 20.16 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps, taken up to
# the core's TopMetal1 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.08 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Reach the lanes' TopMetal1 supply pins from TopMetal2 alone. The core's
# TopMetal1 straps stop at the lane outlines, where they would short to them.
define_pdn_grid -name lane -macro -cells {trk_lane} -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen
