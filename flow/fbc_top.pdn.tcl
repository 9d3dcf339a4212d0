source $::env(FLOORPLAN_GEOMETRY)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 and M6 straps as in the lane, M7 straps over the whole die, and an M8 and M9
# mesh whose M9 straps are the block's supply pins
lassign $::floorplan_strap(M5) m5_width m5_spacing m5_offset
lassign $::floorplan_strap(M6) m6_width m6_spacing m6_offset
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $::floorplan_strap_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $::floorplan_strap_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 cuts at the pitch that the kit's spacing rules ask for
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fbc_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# write buffer memories: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128
add_pdn_connect -grid memories -layers {M4 M5}
