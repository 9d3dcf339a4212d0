set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_driving {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net at the top of the buffers above a net
proc tree_root {net} {
  for {set parent [buffer_driving $net]} {$parent ne "NULL"} {set parent [buffer_driving $net]} {
    set net [input_net $parent]
  }
  return $net
}

# Each memory's clock gate is clocked from a buffer beside it, driven MEMORY_GATE_LEVELS stages
# above the leaf driver nearest to it, or from the root where the tree is shallower. The memory's
# clock edge then comes ahead of the registers beside it, as in release 1.1, so that its 50 ps
# input hold time is met with few delay cells: two stages above the leaf, which the gate's delay
# brings to the registers' time, took 628 hold buffers in the base lane where three took 463.
set clock [[$block findBTerm vclk] getNet]
set leaf_drivers [lmap inst [$block getInsts] {
  expr {[string match clkbuf_leaf_* [$inst getName]] && [tree_root [input_net $inst]] eq $clock ? $inst : [continue]}
}]
set buffers 0
foreach iterm $::memory_gate_pins {
  lassign [[$iterm getInst] getLocation] x y
  set nearest inf
  set best NULL
  foreach leaf $leaf_drivers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $leaf
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 934 "no leaf driver for [[$iterm getInst] getName]"
  }
  set source [input_net $best]
  for {set level 0} {$level < $::env(MEMORY_GATE_LEVELS)} {incr level} {
    set parent [buffer_driving $source]
    if {$parent eq "NULL"} {
      break
    }
    set source [input_net $parent]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MEMORY_BUFFER)] clkbuf_memory_gate_$buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set output [odb::dbNet_create $block clknet_memory_gate_$buffers]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  incr buffers
  utl::info FLW 935 "[[$iterm getInst] getName] clocked by [$buffer getName] from [$source getName], beside [$best getName]"
}

# chains ordered by clock leaf ahead of the hold repair, which then needs fewer buffers on shift paths
source $flow_dir/scan_order.tcl
source $flow_dir/clock_tree.tcl
