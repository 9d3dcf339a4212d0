source $::env(FLOORPLAN_GEOMETRY)
source $::env(FLOW_DIR)/pin_slots.tcl

# lanes in one column along the west edge, lane 0 at the north, behind the buffer strip
place_macro_slots fbc_lane

# write buffer memories east of segment assembly, pins facing west, with their pin channels
place_macro_slots fakeram_256x128
place_keepouts
