source $::env(FLOORPLAN_GEOMETRY)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 and M6; the M6 straps are the lane's supply pins
lassign $::floorplan_strap(M5) m5_width m5_spacing m5_offset
lassign $::floorplan_strap(M6) m6_width m6_spacing m6_offset
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_width -spacing $m5_spacing -pitch $::floorplan_strap_pitch -offset $m5_offset
add_pdn_stripe -grid lane -layer M6 -width $m6_width -spacing $m6_spacing -pitch $::floorplan_strap_pitch -offset $m6_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# staging memories: their M4 supply bars join M5 straps at a fifth of the lane's pitch, which
# carry each memory's 1.5 mW to the M6 straps; at the lane's pitch only two pairs crossed a
# memory, and its drop was 1.1% of the supply against the lane's 0.8%
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient {MY}
set memory_pitch [expr {$::floorplan_strap_pitch / 5}]
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $m5_spacing -pitch $memory_pitch \
  -offset [expr {fmod($m5_offset, $memory_pitch)}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
