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

# reconstructed tiles straight across from the span of their lane's own pins, so that their
# wires cross the top's column without turning
lassign $::floorplan_pin_span(east) east_low east_high
set between {}
set upper $east_high
foreach lane {0 1 2 3} {
  set low inf
  set high -inf
  foreach iterm [[$block findInst u_lane$lane] getITerms] {
    if {[string match rt_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
      set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  place_edge_pins east [floorplan_ports "rt${lane}_valid rt${lane}_tag* rt${lane}_data*"] [list $low $high] {M4 M6}
  lappend between [list [expr {$high + 0.1}] $upper]
  set upper [expr {$low - 0.1}]
}
lappend between [list $east_low $upper]

# status and the AXI port in the spans between, in proportion to their length
set ports [floorplan_ports {
  sts_error sts_frame_done*
  axi_awvalid axi_awready axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot*
  axi_wvalid axi_wready axi_wlast axi_wstrb* axi_wdata*
  axi_bvalid axi_bready axi_bid* axi_bresp*
}]
set length 0
foreach span $between {
  set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
}
set first 0
set covered 0
foreach span $between {
  set covered [expr {$covered + [lindex $span 1] - [lindex $span 0]}]
  set last [expr {int(round([llength $ports] * $covered / $length)) - 1}]
  place_edge_pins east [lrange $ports $first $last] $span {M4 M6}
  set first [expr {$last + 1}]
}

# clock, reset and scan on the south edge, under the top's own column
place_edge_pins south [floorplan_ports {vclk rst_n scan_en scan_in* scan_out*}] $::floorplan_pin_span(south) {M5 M7}
