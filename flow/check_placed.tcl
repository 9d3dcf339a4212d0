source $::env(FLOORPLAN_GEOMETRY)
set mode $::env(MODE)
set out $::env(PLACED_OUT)
file mkdir $out
set faults {}

# slow corner
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# the mode's constraints, the file that the stage's key names; a name that matches nothing is
# reported as not found between these two lines, and the make rule fails on that report
set constraints $::env(PLACED_CONSTRAINTS)
puts "constraints $mode: begin, $constraints"
read_sdc $constraints
puts "constraints $mode: end"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# every endpoint constrained, every input and output with a delay, no loop
set gaps [with_output_to_variable text { check_setup -verbose }]
if {[string trim $text] ne ""} {
  puts $text
  lappend faults "check_setup in $mode"
}

# macros fixed on their slots, inside the core, apart
lassign [lmap value $::floorplan_core { ord::microns_to_dbu $value }] core_lx core_ly core_ux core_uy
set boxes {}
dict for {master slots} $::floorplan_macros {
  set names [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
  foreach name $names slot $slots {
    lassign $slot x y orientation
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "$name is [$inst getOrient], planned $orientation"
    }
    if {abs([$box xMin] - [ord::microns_to_dbu $x]) > 1000 || abs([$box yMin] - [ord::microns_to_dbu $y]) > 1000} {
      lappend faults "$name lies away from its slot"
    }
    if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
      lappend faults "$name reaches out of the core"
    }
    foreach other $boxes {
      lassign $other other_name lx ly ux uy
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# every supply pin on a supply net of its kind, and both grids whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins on no supply net"
}
foreach supply {VDD VSS} {
  if {[catch { check_power_grid -net $supply } message]} {
    lappend faults "grid of $supply: $message"
  }
}

# legal placement
if {[catch { check_placement -verbose } message]} {
  lappend faults "placement: $message"
}

if {$mode eq "func"} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_paths.txt
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area

  set flavours [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
      incr cells
    }
  }
  dict for {flavour count} $flavours {
    puts [format "cells %s: %d of %d (%.1f%%)" $flavour $count $cells [expr {100.0 * $count / $cells}]]
  }
  write_def $out/$::env(DESIGN_NAME).def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$::env(DESIGN_NAME).v
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  exit 1
}
puts "placed design checks pass in $mode"
