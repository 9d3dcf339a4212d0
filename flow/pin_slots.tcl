# ports whose names match the patterns, in the order given, buses from the highest bit down
# or, with increasing, from bit 0 up
proc floorplan_ports {patterns {order decreasing}} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  set ordered {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    if {![llength $matched]} {
      utl::error FLW 901 "no port matches $pattern"
    }
    lappend ordered {*}[lsort -dictionary -$order $matched]
  }
  return $ordered
}

# spans across an edge that the supply shapes of a layer take, widened by a spacing
proc supply_windows {layer edge} {
  set block [ord::get_db_block]
  set keep [ord::microns_to_dbu 0.1]
  set windows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$edge eq "south"} {
          lappend windows [list [ord::dbu_to_microns [expr {[$box xMin] - $keep}]] [ord::dbu_to_microns [expr {[$box xMax] + $keep}]]]
        } else {
          lappend windows [list [ord::dbu_to_microns [expr {[$box yMin] - $keep}]] [ord::dbu_to_microns [expr {[$box yMax] + $keep}]]]
        }
      }
    }
  }
  return $windows
}

# tracks of a layer inside a span, less the windows of supply shapes
proc floorplan_tracks {layer span windows} {
  lassign $::floorplan_track($layer) offset pitch
  lassign $span low high
  set tracks {}
  for {set k [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $k * $pitch <= $high} {incr k} {
    set position [expr {$offset + $k * $pitch}]
    set free 1
    foreach window $windows {
      if {$position >= [lindex $window 0] && $position <= [lindex $window 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }
  return $tracks
}

# spreads ports evenly over a span of one edge, from the high end down, layers taken in turn,
# clear of the supply shapes
proc place_edge_pins {edge names span layers} {
  lassign $::floorplan_die die_lx die_ly die_ux die_uy
  lassign $span low high
  set step [expr {($high - $low) / [llength $names]}]
  foreach layer $layers {
    set free($layer) [floorplan_tracks $layer $span [supply_windows $layer $edge]]
  }
  set length 0.3
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$high - ($index + 0.5) * $step}]
    set best [lsearch -real -sorted -bisect $free($layer) $target]
    set next [expr {$best + 1}]
    if {$best < 0 || ($next < [llength $free($layer)]
        && [lindex $free($layer) $next] - $target < $target - [lindex $free($layer) $best])} {
      set best $next
    }
    if {$best >= [llength $free($layer)]} {
      utl::error FLW 902 "no free $layer track for $name on the $edge edge"
    }
    set position [lindex $free($layer) $best]
    set free($layer) [lreplace $free($layer) $best $best]
    set width $::floorplan_pin_width($layer)
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_lx + $length / 2}] $position] -pin_size [list $length $width] }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_ux - $length / 2}] $position] -pin_size [list $length $width] }
      south { place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_ly + $length / 2}]] -pin_size [list $width $length] }
    }
    incr index
  }
}

# macros of one master, by instance name, onto their slots; fixed so that placement leaves them
proc place_macro_slots {master} {
  set slots [dict get $::floorplan_macros $master]
  set instances [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
  if {[llength $instances] != [llength $slots]} {
    utl::error FLW 903 "[llength $instances] instances of $master for [llength $slots] slots"
  }
  foreach name $instances slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}

# keep-outs take the rows that cross them, so that neither logic nor taps are placed there,
# and a placement blockage keeps global placement out as well
proc place_keepouts {} {
  set block [ord::get_db_block]
  foreach box $::floorplan_keepouts {
    lassign [lmap value $box { ord::microns_to_dbu $value }] lx ly ux uy
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      if {[$bounds yMax] <= $ly || [$bounds yMin] >= $uy || [$bounds xMax] <= $lx || [$bounds xMin] >= $ux} {
        continue
      }
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set step [$row getSpacing]
      lassign [$row getOrigin] x y
      set end [$bounds xMax]
      odb::dbRow_destroy $row
      set west [expr {($lx - $x) / $step}]
      if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $step
      }
      set east_x [expr {$x + (($ux - $x + $step - 1) / $step) * $step}]
      set east [expr {($end - $east_x) / $step}]
      if {$east > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $step
      }
    }
    odb::dbBlockage_create $block $lx $ly $ux $uy
  }
}
