source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_CONE)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && ![string match *ICG* [$master getName]]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# fill cells give way for the new gates and are placed again at the end
remove_fillers
global_route -start_incremental

# cone start points: register outputs, macro pins and ports of the layout
set touched {}
array set nets {}
foreach entry $eco_boundary {
  lassign $entry name kind object pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $object] getNet]
  } else {
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
      error "eco: start point $object not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "eco: start point $object $pin has no net"
  }
  set nets($name) $net
  lappend touched [$net getName]
}

# the cone's gates and nets, named after the synthesized netlist
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix[string trim $name _]]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {![info exists nets($net_name)]} {
      set nets($net_name) [odb::dbNet_create $block ${prefix}net[string trim $net_name _]]
      lappend touched [$nets($net_name) getName]
    }
    [$inst findITerm $pin] connect $nets($net_name)
  }
}

# the register takes the new cone; the old one is swept back from its D net while a gate drives
# nothing
set register [$block findInst $eco_register]
set old_input [[$register findITerm D] getNet]
[$register findITerm D] disconnect
[$register findITerm D] connect $nets($eco_output)

set removed {}
array set gone {}
set pending [list $old_input]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists gone($net)]} {
    continue
  }
  if {[loads_of $net] > 0} {
    lappend touched [$net getName]
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && [is_logic [$driver getInst]]} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    set gone($net) 1
  }
}

# each new gate starts at the mean of what it connects to, then legalized with every cell of the
# release locked
foreach inst $added {
  $inst setLocation {*}[center $register]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [center [$other getInst]] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if {$count} {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count - $height / 2}]
    }
  }
}

proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::release($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

array set release {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    set release($inst) 1
  }
}
legalize

# The synthesized gates are unsized, so the cone is repaired at the slow corner for slew and
# setup, and at both for hold, with every cell of the release untouched.
estimate_parasitics -placement
foreach inst [array names release] {
  $inst setDoNotTouch 1
}
set held {}
foreach net [$block getNets] {
  if {![string match ${prefix}* [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
repair_timing -setup -setup_margin 80
repair_timing -hold -hold_margin 10
foreach inst [array names release] {
  $inst setDoNotTouch 0
}
foreach net $held {
  $net setDoNotTouch 0
}
legalize
report_worst_slack -max
report_worst_slack -min

# the nets of every new cell and those that lost a pin lose their wires and are routed again
set added [lmap inst [$block getInsts] { expr {[info exists release($inst)] ? [continue] : $inst} }]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

puts "eco: cone of $eco_register, [llength $eco_cells] cells copied, [llength $added] cells added after repair"
puts "eco: [llength $removed] cells removed: [lsort $removed]"
puts "eco: [llength $touched] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
