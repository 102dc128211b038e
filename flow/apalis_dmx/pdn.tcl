# Apalis-DMX top power grid: M1 and M2 rails, M5 straps for the top's cells, M8 and M9 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Straps of 1.6 um, a VDD and a VSS strap every 20 um on M8 and M9, so that a bump on a 40 um grid
# per rail always lands on a strap of its own net. The top's own cells (spine, channels, margins)
# get thin M5 straps between the rails and M8, because the 12 um channels and the edge margins
# can fall between two M9 straps. pdngen leaves the M5 straps out over the partitions.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partition grid
# Each partition's supply pins are its M5 straps. The top's M8 straps land on them through
# M6 and M7 via stacks.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dmx_lane_pair
add_pdn_connect -grid partitions -layers {M5 M8}

pdngen
