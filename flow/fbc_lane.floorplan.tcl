source $::env(FLOORPLAN_GEOMETRY)
source $::env(FLOW_DIR)/pin_slots.tcl

# staging memories at the west edge, pins facing east, with a pin channel
place_macro_slots fakeregfile_64x64
place_keepouts
