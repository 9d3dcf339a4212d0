set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# the flop or port that drives a net, through buffers and inverters, as {kind object}
proc scan_upstream {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port $bterm]
        }
      }
      return {}
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# flops of a chain from its scan output back to the port that feeds it, as {port flops}; the
# walk stops at a flop seen before, so that a loop shows as a short chain
proc scan_chain {net} {
  set flops {}
  set seen [dict create]
  while {1} {
    lassign [scan_upstream $net] kind object
    if {$kind ne "flop"} {
      return [list [expr {$kind eq "port" ? [$object getName] : ""}] [lreverse $flops]]
    }
    if {[dict exists $seen $object]} {
      return [list "" [lreverse $flops]]
    }
    dict set seen $object 1
    lappend flops $object
    set net [[$object findITerm SI] getNet]
  }
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a short open path through points {key x y} between two fixed ends: nearest neighbour first,
# then 2-opt moves until none shortens it
proc short_path {points entry exit} {
  set keys {}
  set xs [list [lindex $entry 0]]
  set ys [list [lindex $entry 1]]
  lassign $entry x y
  while {[llength $points]} {
    set best 0
    set nearest inf
    set index 0
    foreach point $points {
      set length [expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}]
      if {$length < $nearest} {
        set nearest $length
        set best $index
      }
      incr index
    }
    lassign [lindex $points $best] key x y
    set points [lreplace $points $best $best]
    lappend keys $key
    lappend xs $x
    lappend ys $y
  }
  lappend xs [lindex $exit 0]
  lappend ys [lindex $exit 1]

  set count [llength $keys]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set ax [lindex $xs [expr {$i - 1}]]
        set ay [lindex $ys [expr {$i - 1}]]
        set bx [lindex $xs $i]
        set by [lindex $ys $i]
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
          - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set keys [lreplace $keys [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $keys [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $keys
}

# chain ends: the net that the scan input's port buffer drives, and the port buffer's input or
# the scan output port itself
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set input [$block findBTerm "scan_in\[$port\]"]
  set output [$block findBTerm "scan_out\[$port\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 941 "chain $port has no scan_in or scan_out port"
  }
  set source [$input getNet]
  if {$source eq "NULL"} {
    utl::error FLW 942 "scan_in\[$port\] is unconnected"
  }
  set source_point [box_centre [$input getBBox]]
  set loads [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set source [[$buffer findITerm Y] getNet]
    set source_point [$buffer getLocation]
  }
  set sink $output
  set sink_point [box_centre [$output getBBox]]
  set net [$output getNet]
  if {$net ne "NULL"} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
      set sink_point [[$driver getInst] getLocation]
    }
  }
  lappend ends [list $port $source $source_point $sink $sink_point]
}

# chains as stitched after global placement
set flops [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? $inst : [continue]} }]
set changes_before 0
set before [dict create]
foreach end $ends {
  lassign $end port source source_point sink
  lassign [scan_chain [$sink getNet]] start order
  set changes [leaf_changes $order]
  dict set before $port "[llength $order] flip-flops and $changes leaf changes"
  incr changes_before $changes
}

# flops grouped by the leaf net on their clock pin
set leaves [dict create]
foreach inst $flops {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    utl::error FLW 943 "[$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  dict lappend leaves [$leaf getName] [list $inst $x $y]
}

# the chains take bands along the edge that holds the scan ports, as the stitching does, but
# cut between leaves; a leaf is split only where a band reaches its length
set die [$block getDieArea]
set port_x 0
set port_y 0
foreach end $ends {
  set port_x [expr {$port_x + [lindex $end 2 0] + [lindex $end 4 0]}]
  set port_y [expr {$port_y + [lindex $end 2 1] + [lindex $end 4 1]}]
}
set port_x [expr {$port_x / (2 * $chains)}]
set port_y [expr {$port_y / (2 * $chains)}]
set across [expr {min($port_x - [$die xMin], [$die xMax] - $port_x)}]
set along [expr {min($port_y - [$die yMin], [$die yMax] - $port_y)}]
set axis [expr {$across < $along ? 2 : 1}]

set centres {}
dict for {leaf members} $leaves {
  set sum 0
  foreach member $members {
    set sum [expr {$sum + [lindex $member $axis]}]
  }
  lappend centres [list $leaf [expr {double($sum) / [llength $members]}]]
}
set centres [lsort -real -index 1 $centres]
set ends [lmap entry [lsort -real -index 0 [lmap end $ends {
  list [expr {[lindex $end 2 [expr {$axis - 1}]] + [lindex $end 4 [expr {$axis - 1}]]}] $end
}]] { lindex $entry 1 }]

set total [llength $flops]
set bands {}
set band {}
set filled 0
set chain 0
set limit [expr {int(round($total / double($chains)))}]
foreach centre $centres {
  set leaf [lindex $centre 0]
  set members [lsort -integer -index $axis [dict get $leaves $leaf]]
  while {[llength $members]} {
    set room [expr {$limit - $filled}]
    set piece [lrange $members 0 [expr {$room - 1}]]
    set members [lrange $members $room end]
    lappend band [list $leaf $piece]
    incr filled [llength $piece]
    if {$filled == $limit && $chain < $chains - 1} {
      lappend bands $band
      set band {}
      set filled 0
      incr chain
      set limit [expr {int(round(($chain + 1) * $total / double($chains))) - int(round($chain * $total / double($chains)))}]
    }
  }
}
lappend bands $band

# each band's leaves in a short path from the scan input to the scan output, and the flops of
# each leaf in a short path from where the chain enters it towards the next leaf
set plans {}
foreach band $bands end $ends {
  lassign $end port source source_point sink sink_point
  set pieces [dict create]
  set points {}
  set index 0
  foreach piece $band {
    lassign $piece leaf members
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    dict set pieces $index $members
    lappend points [list $index [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    incr index
  }
  set centre_of [dict create]
  foreach point $points {
    dict set centre_of [lindex $point 0] [lrange $point 1 2]
  }
  set visits [short_path $points $source_point $sink_point]

  set order {}
  set here $source_point
  foreach visit $visits next [lrange $visits 1 end] {
    set target [expr {$next eq "" ? $sink_point : [dict get $centre_of $next]}]
    set members [dict get $pieces $visit]
    foreach inst [short_path $members $here $target] {
      lappend order $inst
    }
    set here [[lindex $order end] getLocation]
  }
  lappend plans [list $port $source $sink $order]
}

set planned [dict create]
foreach plan $plans {
  foreach inst [lindex $plan 3] {
    dict incr planned $inst
  }
}
if {[dict size $planned] != $total || [llength [concat {*}[lmap plan $plans { lindex $plan 3 }]]] != $total} {
  utl::error FLW 944 "the new chains hold [dict size $planned] distinct flops of $total"
}

# old links are cut, recording the nets that fed scan inputs and outputs
set old_nets [dict create]
foreach inst $flops {
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] 1
    $iterm disconnect
  }
}

foreach plan $plans {
  lassign $plan port source sink order
  set previous $source
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
  }
  set net [$sink getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] 1
  }
  $sink disconnect
  $sink connect $previous
}

# buffers of the placement repair that were left driving nothing
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength $driver] != 1} {
      break
    }
    set inst [[lindex $driver 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# every flop on exactly one chain, each chain from its own scan input to its scan output
set seen [dict create]
set changes_after 0
foreach plan [lsort -integer -index 0 $plans] {
  lassign $plan port source sink order
  lassign [scan_chain [$sink getNet]] start chain_flops
  if {$start ne "scan_in\[$port\]"} {
    utl::error FLW 945 "scan_out\[$port\] does not reach scan_in\[$port\]"
  }
  foreach inst $chain_flops {
    if {[dict exists $seen $inst]} {
      utl::error FLW 946 "[$inst getName] sits on two chains"
    }
    dict set seen $inst 1
  }
  set changes [leaf_changes $chain_flops]
  incr changes_after $changes
  utl::info FLW 947 "chain $port: [llength $chain_flops] flip-flops and $changes leaf changes, [dict get $before $port] before"
}
if {[dict size $seen] != $total} {
  utl::error FLW 948 "[expr {$total - [dict size $seen]}] of $total scan flip-flops are on no chain"
}
utl::info FLW 949 "leaf changes along the chains: $changes_before before ordering, $changes_after after; $removed buffers removed"
