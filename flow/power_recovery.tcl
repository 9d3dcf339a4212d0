source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# typical scene for the power figures
# A scene takes only libraries that were read, and a library needs its scene, so the scene is made
# on the slow libraries first and then defined again on the typical ones.
set mode [sta::scene_mode_name [sta::cmd_scene]]
define_scene typical -mode $mode -liberty $::env(SLOW_LIB_FILES)
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty -scene typical $library
}
define_scene typical -mode $mode -liberty $::env(TYPICAL_LIB_FILES)

# parasitics as the stage report reads them
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# switching activity
# RECOVERY_ACTIVITY names the activity of a sustained workload, one line a pin in the form
# set "::so::activity(instance.pin)" {transitions_per_second duty}. Without it every pin gets the
# same default, and the power figures can then only be compared with each other.
namespace eval ::so {}
if {[info exists ::env(RECOVERY_ACTIVITY)] && $::env(RECOVERY_ACTIVITY) ne ""} {
  set file [open $::env(RECOVERY_ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
    }
  }
  close $file
  if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    error "no pin activity in $::env(RECOVERY_ACTIVITY)"
  }
  set period [get_property [lindex [all_clocks] 0] period]
  set annotated 0
  set left 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity -pins $pin -activity [expr {$density * $period * 1e-12}] -duty $duty
      incr annotated
    } else {
      incr left
    }
  }
  foreach port [all_inputs] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
      set_power_activity -input_ports $port -activity [expr {$density * $period * 1e-12}] -duty $duty
    }
  }
  puts "recovery: activity of $annotated pins from $::env(RECOVERY_ACTIVITY), $left pins propagated"
} else {
  set_power_activity -global -activity 0.1 -duty 0.5
  set_power_activity -input -activity 0.1 -duty 0.5
  puts "recovery: no workload activity, default 0.1 transitions a cycle, power is a relative figure"
}

# margins
# Setup keeps the sign-off goal of 10 ps plus the 8 ps by which sign-off has read worse than this
# extraction. Hold keeps the flow's repair margin at every corner.
set setup_margin [expr {[info exists ::env(RECOVERY_SETUP_MARGIN)] ? $::env(RECOVERY_SETUP_MARGIN) : 18}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_guard 3
set setup_guard 1

proc worst {side scene} {
  with_output_to_variable report { report_checks -path_delay $side -scenes $scene -format end -digits 1 }
  if {![regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $report -> slack]} {
    error "no $side slack at $scene"
  }
  return $slack
}

proc figures {when} {
  global figures
  foreach scene {slow fast} {
    dict set figures $when setup_$scene [worst max $scene]
    dict set figures $when hold_$scene [worst min $scene]
  }
  with_output_to_variable report { report_power -scene typical -digits 4 }
  if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    error "power report not read"
  }
  dict set figures $when leakage_uw [format %.2f [expr {$leakage * 1e6}]]
  dict set figures $when power_mw [format %.4f [expr {$total * 1e3}]]
  set counts {SL 0 L 0 R 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr cells
    }
  }
  dict set figures $when slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]
  dict set figures $when lvt_pct [format %.1f [expr {100.0 * [dict get $counts L] / $cells}]]
  dict set figures $when cells $cells
}

figures before
set block [ord::get_db_block]

# cells kept as they are
# Spare gates, the clock network and every register and clock gate keep their cells, because the
# tree was balanced with their clock pins as they stand.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set clock [string match spare_* $name]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  if {$clock} {
    set_dont_touch $cell
    dict set kept $name 1
  }
}

# worst slacks at the pins of one cell
proc output_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# worst slack at the drivers of a cell's inputs, whose delay follows the cell's input load
proc driver_slack {cell side} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set value [get_property $driver slack_$side]
      if {$value ne "" && $value ne "INF" && $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

# identical footprint, pins and metal between flavours
# The implant layers differ between flavours by design and are left out of the comparison.
proc shapes {master} {
  set found [list [$master getWidth] [$master getHeight]]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend found [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend found [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $found]
}

# threshold swaps, SLVT to LVT to RVT
# Each cell is swapped from the most slack down, and put back at once where its own paths fall under
# the setup margin or where a driver of its inputs is near the hold margin.
set swapped {}
set db [ord::get_db]
foreach {from to} {SL L L R} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $kept $name] || [[$inst getMaster] getType] ne "CORE" ||
        ![regexp "^(.*)_ASAP7_75t_$from\$" $master -> base]} {
      continue
    }
    set slower [$db findMaster ${base}_ASAP7_75t_$to]
    if {$slower eq "NULL" || [shapes $slower] ne [shapes [$inst getMaster]]} {
      continue
    }
    set cell [get_cells $name]
    lappend candidates [list [output_slack $cell] $name $master [$slower getName]]
  }
  set count 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name master slower
    if {$slack < $setup_margin + $setup_guard} {
      break
    }
    set cell [get_cells $name]
    if {[driver_slack $cell min] < $hold_margin + $hold_guard} {
      continue
    }
    replace_cell $cell [get_lib_cells */$slower]
    if {min([output_slack $cell], [driver_slack $cell max]) < $setup_margin + $setup_guard} {
      replace_cell $cell [get_lib_cells */$master]
      continue
    }
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
    incr count
  }
  puts "recovery: $count cells from $from to $to"
}

# swaps put back along paths under the margin
# A swap also changes the load on the drivers of its inputs, so paths that pass beside a swapped
# cell can lose slack. Swapped cells on such paths, and those that load the paths' nets, go back.
for {set round 0} {$round < 20} {incr round} {
  set restored 0
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$setup_margin + $setup_guard}] \
    -group_path_count 200 -endpoint_path_count 1]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      set pins [list $pin]
      if {$net ne ""} {
        lappend pins {*}[get_pins -quiet -of_objects $net]
      }
      foreach other $pins {
        set name [get_full_name [get_cells -of_objects $other]]
        if {[dict exists $swapped $name]} {
          replace_cell [get_cells $name] [get_lib_cells */[dict get $swapped $name]]
          dict unset swapped $name
          incr restored
        }
      }
    }
  }
  if {$restored == 0} {
    break
  }
  puts "recovery: $restored swaps put back"
}
figures swapped

# downsizing
# Cells whose input drivers are near the hold margin are kept, since a smaller load speeds those
# drivers up, and so are cells within 10 ps of the setup margin, which the repair otherwise
# overshoots and then takes back as a whole.
# Resized cells move and their nets are routed again, which also moves the wires beside them:
# at the top, 2,862 cells resized on paths 10 ps over the margin left setup 3 ps under it after
# the new route, so sizes are recovered only on paths 30 ps over the margin.
set resize_margin [expr {$setup_margin + 30}]
set resize_kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name]} {
    continue
  }
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[driver_slack $cell min] < $hold_margin + $hold_guard || [output_slack $cell] < $resize_margin} {
    set_dont_touch $cell
    lappend resize_kept $cell
  }
}

set sizes {}
set places {}
foreach inst [$block getInsts] {
  dict set sizes [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $resize_margin -hold_margin $hold_margin -skip_vt_swap

# legal places for resized and new cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $sizes $name] &&
      [dict get $sizes $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $resize_kept {
  unset_dont_touch $cell
}

# nets of resized, new or moved cells
set resized 0
set added 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $sizes $name]} {
    incr added
  } elseif {[dict get $sizes $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set removed [expr {[dict size $sizes] + $added - [llength [$block getInsts]]}]
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "recovery: [dict size $swapped] cells swapped, $resized resized, $added added, $removed removed, [dict size $nets] nets to route again"

# routing of the touched nets
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

# filler cells
filler_placement $::env(FILL_CELLS)
check_placement

# figures after routing
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
figures after

puts [format "%-14s %10s %10s %10s" figure before swapped after]
foreach key [dict keys [dict get $figures before]] {
  puts [format "%-14s %10s %10s %10s" $key [dict get $figures before $key] [dict get $figures swapped $key] \
    [dict get $figures after $key]]
}

# margins kept
# Where routing left setup under the margin, the swaps may still shift it by the side loads of
# their input pins, and filler cells and the new extraction by a few tenths of a ps more; 0.5 ps is
# allowed there, well inside the 8 ps that the margin holds over the sign-off goal.
set noise 0.5
foreach scene {slow fast} {
  set limit [expr {min([dict get $figures before setup_$scene] - $noise, $setup_margin)}]
  if {[dict get $figures after setup_$scene] < $limit} {
    error "setup at $scene fell under $limit ps"
  }
  set limit [expr {min([dict get $figures before hold_$scene], $hold_margin)}]
  if {[dict get $figures after hold_$scene] < $limit} {
    error "hold at $scene fell under $limit ps"
  }
}
if {[dict get $figures after leakage_uw] > [dict get $figures before leakage_uw]} {
  error "leakage rose"
}

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
