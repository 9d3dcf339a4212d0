source $::env(FLOORPLAN_GEOMETRY)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 and M6 straps as in the lane, M7 straps over the whole die, and an M8 and M9
# mesh whose M9 straps are the block's supply pins and run under the chip's bumps
lassign $::floorplan_strap(M5) m5_width m5_spacing m5_offset
lassign $::floorplan_strap(M6) m6_width m6_spacing m6_offset
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $::floorplan_strap_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $::floorplan_strap_pitch -offset $m6_offset
set m7_pitch 10.8
set m7_offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.6 -pitch 7.2 -offset 4.0
lassign $::floorplan_mesh(M9) m9_width m9_spacing m9_pitch m9_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 cuts at the pitch that the kit's spacing rules ask for
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: M7 straps at twice the die's density, every other one on a strap of the die's, join
# their M6 supply pins to the mesh, since each lane draws about 26 mA through them
lassign [lindex [dict get $::floorplan_macros fbc_lane] 0] lane_x
set lane_offset [expr {fmod([lindex $::floorplan_core 0] + $m7_offset - $lane_x + $m7_pitch, $m7_pitch / 2)}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fbc_lane -grid_over_pg_pins
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.32 -pitch [expr {$m7_pitch / 2}] -offset $lane_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# write buffer memories: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128
add_pdn_connect -grid memories -layers {M4 M5}
