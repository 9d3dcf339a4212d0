source $::env(FLOORPLAN_GEOMETRY)
source $::env(FLOW_DIR)/pin_slots.tcl

# tile input on the west edge, over the memories on M6 between the supply straps, the low
# data bits beside the memory that holds them
place_edge_pins west [floorplan_ports {in_valid in_ready in_tag* in_data*} increasing] \
  $::floorplan_pin_span(west) {M6}

# reconstructed tile, clock, reset and scan, coded words on the east edge
place_edge_pins east [floorplan_ports {
  rt_valid rt_frame_start rt_tag* rt_data*
  vclk rst_n scan_en scan_in* scan_out*
  cw_valid cw_ready cw_tag* cw_data*
}] $::floorplan_pin_span(east) {M4 M6}
