source $::env(FLOORPLAN_GEOMETRY)
source $::env(FLOW_DIR)/pin_slots.tcl

# each quadrant stream straight across from its lane's west pins, on the same layer, so that
# the strip buffer sits on a straight wire
set block [ord::get_db_block]
lassign $::floorplan_die die_lx
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match in_* $pin]} {
      continue
    }
    set port [regsub {^in_} $pin "q${lane}_"]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer $layer -location [list [expr {$die_lx + 0.15}] $y] \
      -pin_size [list 0.3 $::floorplan_pin_width($layer)]
  }
}

# reconstructed tiles in lane order from the north, with status and the AXI port between
place_edge_pins east [floorplan_ports {
  rt0_valid rt0_tag* rt0_data*
  rt1_valid rt1_tag* rt1_data*
  sts_error sts_frame_done*
  axi_awvalid axi_awready axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot*
  axi_wvalid axi_wready axi_wlast axi_wstrb* axi_wdata*
  axi_bvalid axi_bready axi_bid* axi_bresp*
  rt2_valid rt2_tag* rt2_data*
  rt3_valid rt3_tag* rt3_data*
}] $::floorplan_pin_span(east) {M4 M6}

# clock, reset and scan on the south edge, under the top's own column
place_edge_pins south [floorplan_ports {vclk rst_n scan_en scan_in* scan_out*}] $::floorplan_pin_span(south) {M5 M7}
