set block [ord::get_db_block]

# leaf nets of the tree under a net, through the tree's buffers and inverters, as {net inverted}
proc clock_leaves {net} {
  set leaves {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $name -> kind]} {
        set output [lindex [lmap out [[$iterm getInst] getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0]
        lappend pending [list [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]]
      } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves [list $net $inverted]
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# each memory gets a buffer of its own beside its clock pins, driven one stage above the upright
# leaf driver of its clock nearest to them; on the leaf net itself its pins (25 fF each) would
# slow that leaf and come late themselves, and a memory clocked a stage ahead of the registers
# beside it meets its 50 ps input hold time with fewer delay cells, against ample setup slack
set memories [dict create]
set buffers 0
foreach entry $::memory_clock_pins {
  lassign $entry iterm root
  dict lappend memories [[$iterm getInst] getName] $entry
}
dict for {name entries} $memories {
  lassign [lindex $entries 0] iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest inf
  foreach leaf [clock_leaves $root] {
    lassign $leaf net inverted
    if {$inverted} {
      continue
    }
    lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [[driver_of $net] getInst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no upright leaf of [$root getName] for $name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MEMORY_BUFFER)] clkbuf_memory_$buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set source [lindex [lmap pin [$best getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }] 0]
  set parent [driver_of $source]
  if {$parent ne "" && [regexp {^(BUF|HB)} [[[$parent getInst] getMaster] getName]]} {
    set source [[[$parent getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $source
  set output [odb::dbNet_create $block clknet_memory_$buffers]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach entry $entries {
    [lindex $entry 0] connect $output
  }
  incr buffers
  utl::info FLW 932 "$name clocked by [$buffer getName] beside [$best getName]"
}
global_connect

# port budgets count from the built tree, so the constraints are read again; the flow has
# dropped the path of its own constraints by this step
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
