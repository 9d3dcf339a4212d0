# release 1.3's pins, each in its place, since the top's pins follow the lane's
source $::env(FLOW_DIR)/fbc_lane.pins.tcl

# release 2.0: the start of frame beside rt_valid, the tile's highest pin, on the free track of its
# layer nearest below it, so that the span of the tile's pins, and with it the top's pins, and the
# lane's other pins stay where they were
set block [ord::get_db_block]
lassign $::floorplan_die die_lx die_ly die_ux die_uy
set valid [lindex [[$block findBTerm rt_valid] getBPins] 0]
set box [lindex [$valid getBoxes] 0]
set layer [[$box getTechLayer] getName]
set target [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] eq $layer} {
        lappend taken [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
}
set best ""
foreach position [floorplan_tracks $layer $::floorplan_pin_span(east) [supply_windows $layer east]] {
  set free 1
  foreach used $taken {
    if {abs($used - $position) < 0.01} {
      set free 0
      break
    }
  }
  if {!$free || $position > $target} {
    continue
  }
  if {$best eq "" || abs($position - $target) < abs($best - $target)} {
    set best $position
  }
}
if {$best eq "" || abs($best - $target) > 1.0} {
  utl::error FLW 903 "no free $layer track within 1 um of rt_valid for rt_frame_start"
}
place_pin -pin_name rt_frame_start -layer $layer -location [list [expr {$die_ux - 0.15}] $best] \
  -pin_size [list 0.3 $::floorplan_pin_width($layer)]
