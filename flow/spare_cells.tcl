source $::env(FLOORPLAN_GEOMETRY)
set block [ord::get_db_block]
set db [ord::get_db]

# logic area: the core east of what spans it from south to north (the staging memories' keep-out
# in the lane), and east of the lane column at the top, which leaves out the west buffer strip
# and the channels between lanes
lassign $::floorplan_core core_lx core_ly core_ux core_uy
set area_lx $core_lx
foreach box $::floorplan_keepouts {
  lassign $box lx ly ux uy
  if {$ly <= $core_ly && $uy >= $core_uy} {
    set area_lx [expr {max($area_lx, $ux)}]
  }
}
if {[dict exists $::floorplan_macros fbc_lane]} {
  set lane_width [ord::dbu_to_microns [[$db findMaster fbc_lane] getWidth]]
  foreach slot [dict get $::floorplan_macros fbc_lane] {
    set area_lx [expr {max($area_lx, [lindex $slot 0] + $lane_width)}]
  }
}

# grid of tiles, an island at the centre of each; the farthest point of a tile from its island
# is a corner, half a diagonal away, and that is held to 17.5 um so that 2.5 um of the 20 um
# reach is left for the island's offset once placed legally; the fewest tiles that meet it win
set reach 17.5
set width [expr {$core_ux - $area_lx}]
set height [expr {$core_uy - $core_ly}]
set grid {}
for {set rows 1} {$rows <= 100} {incr rows} {
  set room [expr {4 * $reach ** 2 - ($height / $rows) ** 2}]
  if {$room <= 0} {
    continue
  }
  set columns [expr {int(ceil($width / sqrt($room) - 1e-9))}]
  if {$grid eq "" || $columns * $rows < [lindex $grid 0] * [lindex $grid 1]} {
    set grid [list $columns $rows]
  }
}
lassign $grid columns rows
set pitch_x [expr {$width / $columns}]
set pitch_y [expr {$height / $rows}]
utl::info FLW 950 [format "spare islands on a %d x %d grid, pitch %.2f x %.2f um, tile half diagonal %.2f um" \
  $columns $rows $pitch_x $pitch_y [expr {hypot($pitch_x, $pitch_y) / 2}]]

# island contents west to east, each gate input on the island's own tie cell; NAND and AOI
# inputs are tied low and NOR and OAI inputs high, so that their off transistors are in series
# and leak least
set contents {
  tielo TIELOx1 {}
  nand2 NAND2x1 low
  nand2 NAND2x1 low
  aoi22 AOI22x1 low
  inv INVx1 low
  inv INVx1 low
  xor2 XOR2x1 low
  buf BUFx2 low
  flop SDFHx1 low
  oai22 OAI22x1 high
  nor2 NOR2x1 high
  nor2 NOR2x1 high
  tiehi TIEHIx1 {}
}
set island_width 0
foreach {kind cell tie} $contents {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no cell ${cell}_ASAP7_75t_R"
  }
  set island_width [expr {$island_width + [$master getWidth]}]
}

# fixed cells and blockages that an island must keep clear of
proc obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# the free run of sites wide enough for an island nearest to a point (dbu), in the rows within
# 4 um of it: its x, its row and its distance
proc island_site {width target_x target_y} {
  set block [ord::get_db_block]
  set boxes [obstacles]
  set window [ord::microns_to_dbu 4.0]
  set best {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    if {abs($row_y - $target_y) > $window} {
      continue
    }
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set blocked {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$ly < [$bounds yMax] && $uy > [$bounds yMin]} {
        lappend blocked [list $lx $ux]
      }
    }

    # the best spot is the target itself or one that touches an obstacle or a row end
    set want [expr {$target_x - $width / 2}]
    set candidates [list [expr {$origin + round(double($want - $origin) / $step) * $step}] \
      [$bounds xMin] [expr {[$bounds xMax] - $width}]]
    foreach span $blocked {
      lassign $span lx ux
      lappend candidates [expr {$origin + int(ceil(double($ux - $origin) / $step)) * $step}]
      lappend candidates [expr {$origin + int(floor(double($lx - $width - $origin) / $step)) * $step}]
    }
    foreach x $candidates {
      if {$x < [$bounds xMin] || $x + $width > [$bounds xMax]} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      set distance [expr {hypot($x - $want, $row_y - $target_y)}]
      if {$free && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $x $row $distance]
      }
    }
  }
  return $best
}

set clock [[$block findBTerm vclk] getNet]
set enable [[$block findBTerm scan_en] getNet]
set gates {}
set centres {}
set island 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {$area_lx + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {$core_ly + ($row_index + 0.5) * $pitch_y}]
    set site [island_site $island_width [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]]
    if {$site eq ""} {
      utl::error FLW 952 [format "no free row for spare island %d near %.2f %.2f um" $island $centre_x $centre_y]
    }
    lassign $site x row
    set y [[$row getBBox] yMin]

    set tie_nets [dict create low [odb::dbNet_create $block spare_${island}_low] \
      high [odb::dbNet_create $block spare_${island}_high]]
    set counts [dict create]
    foreach {kind cell tie} $contents {
      dict incr counts $kind
      set name spare_${island}_${kind}_[dict get $counts $kind]
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]

      switch $kind {
        tielo { [$inst findITerm L] connect [dict get $tie_nets low] }
        tiehi { [$inst findITerm H] connect [dict get $tie_nets high] }
        flop {
          [$inst findITerm D] connect [dict get $tie_nets low]
          [$inst findITerm SE] connect $enable
          [$inst findITerm CLK] connect $clock

          # the chain stitching carries on from the net on QN, so it gets one now
          [$inst findITerm QN] connect [odb::dbNet_create $block spare_${island}_scan]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [dict get $tie_nets $tie]
            }
          }
        }
      }
      if {$kind ne "flop"} {
        lappend gates $name
      }
    }
    lappend centres [list [expr {[ord::dbu_to_microns $x] - [ord::dbu_to_microns $island_width] / 2}] \
      [ord::dbu_to_microns [expr {$y + [[$row getBBox] dy] / 2}]]]
    incr island
  }
}

# the spare flip-flop is left free: a dont-touch flop stops the clock tree builder
set_dont_touch [get_cells $gates]
global_connect

# farthest point of the logic area from an island, sampled every half micron outside keep-outs
# and macros
set holes $::floorplan_keepouts
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend holes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }
}
set farthest 0.0
for {set point_x [expr {$area_lx + 0.25}]} {$point_x < $core_ux} {set point_x [expr {$point_x + 0.5}]} {
  for {set point_y [expr {$core_ly + 0.25}]} {$point_y < $core_uy} {set point_y [expr {$point_y + 0.5}]} {
    set inside 0
    foreach hole $holes {
      lassign $hole lx ly ux uy
      if {$point_x > $lx && $point_x < $ux && $point_y > $ly && $point_y < $uy} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set nearest inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($point_x - [lindex $centre 0], $point_y - [lindex $centre 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
utl::info FLW 953 [format "%d spare islands of %d cells, farthest point of the logic area %.2f um from an island" \
  $island [expr {[llength $contents] / 3}] $farthest]
if {$farthest > 20.0} {
  utl::error FLW 954 [format "a point of the logic area lies %.2f um from the nearest spare island" $farthest]
}
