# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and the top mesh
# Each layer carries one VDD and one VSS strap every 10.8 um, 5.4 um apart.
# M5 stops at the tiles, whose own M5 straps take over there, and M6 crosses
# the tiles to pick those straps up.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
# A VDD strap at the west edge, where the first VDD strap stands 8.1 um in and the track ports'
# buffers, hold buffers and registers draw the most at the ends of the rails
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 10.8 -offset 0.54 -nets VDD -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Vias between the layers
# V6 cuts at the default pitch break the cut spacing rule, and V8 cuts the
# GDS wire check, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile supply straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells txp_tile
add_pdn_connect -grid tiles -layers {M5 M6}
