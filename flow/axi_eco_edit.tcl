# the AXI write valids and last gated by the top's reset register on the spare cells of a routed
# top: a gate for each port on the island and from the net of the register's tree that give the
# earliest estimated arrival at the port's output buffer, where asked a spare buffer that takes the
# other loads off each gate's reset net, and the touched nets left without wires

foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
foreach library $::env(MECO_LIBRARIES) {
  read_liberty $library
}
read_def $::env(MECO_START_DEF)
read_sdc $::env(MECO_SDC)
read_spef $::env(MECO_SPEF)

set block [ord::get_db_block]
set out $::env(MECO_OUT)
set units [$block getDbUnitsPerMicron]

# the two forms of the gate, by the polarity of the reset net that feeds it
set forms {}
foreach {polarity file} [list reset_n $::env(MECO_CHANGE_RESET_N) reset $::env(MECO_CHANGE_RESET)] {
  source $file
  dict set forms $polarity [dict create module $change_module inputs $change_inputs outputs $change_outputs \
    wires $change_wires cells $change_cells]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {from to} {
  expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / \
    double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# the nearest pin of a net to a point, leaving out one instance's
proc reach {net point {skip ""}} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    set length [distance $point [centre [$iterm getInst]]]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  return $nearest
}

proc cell_kind {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  return $kind
}

# the latest arrival at a net's driver at the slow corner, and the driver's drive strength
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set instance [$iterm getInst]
      set pin [get_pins "[$instance getName]/[[$iterm getMTerm] getName]"]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set strength 0.5
      regexp {x(\d+)$} [cell_kind [[$instance getMaster] getName]] -> strength
      return [list $arrival $strength]
    }
  }
  utl::error FLW 984 "net [$net getName] has no driver"
}

# wire delay of the estimate: 2 ps a micron from an x1 driver, less from a stronger one and more
# from a fractional one; the gate's own delay is the same on every island and stays out
set wire_ps 2.0

# the register's tree through buffers and inverters, each net with the value it carries; nets on
# ports stay out, since a gate input there would load the port, and so does the register's own
# output, whose x1 drive would slow the whole tree
set register [$block findInst {axi_rst_n$_DFF_P_}]
if {$register eq "NULL"} {
  utl::error FLW 980 "no register axi_rst_n"
}
set tree {}
set seen {}
set feeder {}
set pending [list [list [[$register findITerm QN] getNet] reset]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net polarity
  if {[dict exists $seen [$net getName]] || [llength [$net getBTerms]] > 0} {
    continue
  }
  dict set seen [$net getName] 1
  if {$net ne [[$register findITerm QN] getNet]} {
    dict set tree [$net getName] [concat [list $net $polarity] [driver $net]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [cell_kind [[[$iterm getInst] getMaster] getName]]
    if {[regexp {^(BUF|INV)} $kind]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      dict set feeder [$output getName] [$iterm getInst]
    }
    if {[regexp {^BUF} $kind]} {
      lappend pending [list $output $polarity]
    } elseif {[regexp {^INV} $kind]} {
      lappend pending [list $output [expr {$polarity eq "reset" ? "reset_n" : "reset"}]]
    }
  }
}
puts "meco: [dict size $tree] nets in the tree of [$register getName]"

# setup slack at the slow corner of each load of the tree, before any change
set load_slack {}
dict for {name entry} $tree {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      dict set load_slack "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin slack_max]
    }
  }
}

# islands by their flip-flop, with their cells and tie nets; a spare is free while every input
# sits on a tie and its output drives nothing
set islands {}
set island_cells {}
foreach instance [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$instance getName] -> island]} {
    dict lappend island_cells $island $instance
  }
}
dict for {island cells} $island_cells {
  set ties {}
  set place ""
  foreach instance $cells {
    set name [$instance getName]
    if {$name eq "spare_${island}_flop_1"} {
      set place [centre $instance]
    }
    foreach {cell pin} {tielo_1 L tiehi_1 H} {
      if {$name eq "spare_${island}_$cell" && [[$instance findITerm $pin] getNet] ne "NULL"} {
        lappend ties [[[$instance findITerm $pin] getNet] getName]
      }
    }
  }
  if {$place ne ""} {
    dict set islands $island [dict create place $place ties $ties]
  }
}

set used {}
proc free_spare {island kind} {
  global islands island_cells used
  set ties [dict get $islands $island ties]
  foreach instance [dict get $island_cells $island] {
    if {[$instance getName] in $used || [cell_kind [[$instance getMaster] getName]] ne $kind} {
      continue
    }
    set free 1
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set free 0
      }
    }
    if {$free} {
      return $instance
    }
  }
  return ""
}

# each port: the island and tree net with the earliest estimated arrival at the output buffer,
# the later of the valid and the reset net at the island, each with its new wire from the net's
# nearest pin, and the wire on to the buffer from the gate's x1 output
set changed {}
set opened {}
set gate_nets {}
set used_list [open $out/used_spares.txt w]
puts [format "meco: %-12s %6s %-14s %-8s %9s %9s %9s %9s %9s" port island "reset net" form "valid um" "buffer um" \
  "reset um" "reset ps" "buffer ps"]
foreach port {axi_awvalid axi_wvalid axi_wlast} {
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![regexp {^BUF} [cell_kind [[$buffer getMaster] getName]]]} {
    utl::error FLW 981 "$port is not driven by an output buffer"
  }
  set valid [[$buffer findITerm A] getNet]
  set buffer_place [centre $buffer]
  lassign [driver $valid] valid_arrival valid_strength

  set best ""
  dict for {island facts} $islands {
    set place [dict get $facts place]
    set valid_reach [reach $valid $place $buffer]
    set buffer_reach [distance $place $buffer_place]
    dict for {name entry} $tree {
      lassign $entry net polarity reset_arrival reset_strength
      set reset_reach [reach $net $place]
      set gate_arrival [expr {max($valid_arrival + $wire_ps * $valid_reach / $valid_strength, \
        $reset_arrival + $wire_ps * $reset_reach / $reset_strength)}]
      set cost [expr {$gate_arrival + $wire_ps * $buffer_reach}]
      if {$best ne "" && $cost >= [lindex $best 0]} {
        continue
      }
      set fits 1
      foreach cell [dict get $forms $polarity cells] {
        if {[free_spare $island [cell_kind [lindex $cell 1]]] eq ""} {
          set fits 0
        }
      }
      if {$fits} {
        set best [list $cost $island $net $polarity $valid_reach $buffer_reach $reset_reach $reset_arrival]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "no island has the free cells for $port"
  }
  lassign $best cost island reset_net polarity valid_reach buffer_reach reset_reach reset_arrival
  puts [format "meco: %-12s %6d %-14s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f" $port $island [$reset_net getName] $polarity \
    $valid_reach $buffer_reach $reset_reach $reset_arrival $cost]

  # the form's cells on the island, its ports bound and its own nets created
  set form [dict get $forms $polarity]
  set bound [dict create valid $valid $polarity $reset_net]
  foreach wire [concat [dict get $form wires] [dict get $form outputs]] {
    dict set bound $wire [odb::dbNet_create $block axi_gate_${port}_$wire]
  }
  foreach cell [dict get $form cells] {
    lassign $cell name master pins
    set spare [free_spare $island [cell_kind $master]]
    lappend used [$spare getName]
    foreach {pin wire} $pins {
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 983 "$master has no pin $pin"
      }
      set present [$iterm getNet]
      if {$present ne "NULL"} {
        dict set opened [$present getName] $present
        $iterm disconnect
      }
      set net [dict get $bound $wire]
      $iterm connect $net
      dict set changed [$net getName] $net
    }
    puts "meco: $port [dict get $form module]/$name on [$spare getName]"
    puts $used_list "[$spare getName] axi_gate_$port/$name"
  }

  # the output buffer takes the gated value
  set buffer_input [$buffer findITerm A]
  dict set opened [$valid getName] $valid
  $buffer_input disconnect
  $buffer_input connect [dict get $bound gated]
  dict set gate_nets [$reset_net getName] $reset_net
}

# with MECO_REPEATER_SLACK set, the loads of each gate's reset net that are not this change's
# gates and have at least that setup slack (ps) move behind the free spare buffer nearest the
# net's driver: the driver then carries only the gates and what has no slack to give, and the
# moved loads take the buffer's delay on paths that can afford it. A buffer farther than
# MECO_REPEATER_REACH (um) from the driver would add a branch to the net in place of taking
# one off, and the net then keeps its loads
set repeater_slack [expr {[info exists ::env(MECO_REPEATER_SLACK)] ? $::env(MECO_REPEATER_SLACK) : ""}]
set repeater_reach [expr {[info exists ::env(MECO_REPEATER_REACH)] ? $::env(MECO_REPEATER_REACH) : ""}]
if {$repeater_slack ne "" && ![string is double -strict $repeater_reach]} {
  utl::error FLW 988 "MECO_REPEATER_SLACK needs MECO_REPEATER_REACH in um"
}
if {$repeater_slack ne ""} {
  # the tree's stages between the register and any gate stay where they are
  set path_stages {}
  dict for {name reset_net} $gate_nets {
    while {[dict exists $feeder $name]} {
      set stage [dict get $feeder $name]
      dict set path_stages [$stage getName] 1
      set name [[[$stage findITerm A] getNet] getName]
    }
  }
  dict for {name reset_net} $gate_nets {
    set driver_place ""
    set movable {}
    foreach iterm [$reset_net getITerms] {
      set instance [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver_place [centre $instance]
        continue
      }
      if {![$iterm isInputSignal] || [$instance getName] in $used || [dict exists $path_stages [$instance getName]]} {
        continue
      }
      set pin "[$instance getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $load_slack $pin]} {
        utl::error FLW 985 "no slack was read for $pin"
      }
      set slack [dict get $load_slack $pin]
      if {![string is double -strict $slack]} {
        utl::error FLW 986 "$pin has no numeric setup slack ($slack)"
      }
      if {$slack >= $repeater_slack} {
        lappend movable $iterm
      }
    }
    if {![llength $movable]} {
      puts "meco: repeater on $name: no load with $repeater_slack ps of slack"
      continue
    }
    set repeater ""
    set nearest ""
    dict for {island facts} $islands {
      set spare [free_spare $island BUFx2]
      if {$spare ne ""} {
        set length [distance $driver_place [centre $spare]]
        if {$nearest eq "" || $length < $nearest} {
          set repeater $spare
          set nearest $length
        }
      }
    }
    if {$repeater eq ""} {
      utl::error FLW 987 "no island has a free buffer for the repeater on $name"
    }
    if {$nearest > $repeater_reach} {
      puts [format "meco: repeater on %s: the nearest free buffer, %s, lies %.1f um from the driver, over %s um; no repeater" \
        $name [$repeater getName] $nearest $repeater_reach]
      continue
    }
    lappend used [$repeater getName]
    set repeated [odb::dbNet_create $block axi_reset_repeat_$name]
    foreach {pin net} [list A $reset_net Y $repeated] {
      set iterm [$repeater findITerm $pin]
      set present [$iterm getNet]
      if {$present ne "NULL"} {
        dict set opened [$present getName] $present
        $iterm disconnect
      }
      $iterm connect $net
    }
    foreach iterm $movable {
      $iterm disconnect
      $iterm connect $repeated
    }
    dict set opened $name $reset_net
    dict set changed [$repeated getName] $repeated
    puts [format "meco: repeater on %s: %s, %.1f um from the driver, takes %d loads of %s ps slack or more" \
      $name [$repeater getName] $nearest [llength $movable] $repeater_slack]
    puts $used_list "[$repeater getName] axi_reset_repeat_$name"
  }
}
close $used_list

# a net that lost a pin loses its wires, which would otherwise run to that pin; nets that only
# gain pins keep theirs, and the router adds the branches
dict for {name net} $opened {
  dict set changed $name $net
}
set list [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[dict exists $opened $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
puts "meco: [dict size $changed] nets changed, [dict size $opened] of them opened"
write_def $out/patched.def
