# release 1.3's change on the spare cells of release 1.2's routed top: an island for each quadrant,
# the change netlist mapped onto its free cells, and the touched nets left without wires

foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
foreach library $::env(MECO_LIBRARIES) {
  read_liberty $library
}
read_def $::env(MECO_START_DEF)
read_sdc $::env(MECO_SDC)
read_spef $::env(MECO_SPEF)
source $::env(MECO_CHANGE)

set block [ord::get_db_block]
set out $::env(MECO_OUT)
set quadrants 4

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {from to} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($units)}
}

# clock arrival midway between the early and the late edge, as the port-register skew check takes it
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc cell_kind {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  return $kind
}

# the top's own registers and their mean arrival, without memories and the lanes' registers
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[get_property $instance is_memory] || [string match u_lane*/* [get_full_name $pin]]} {
    continue
  }
  lappend arrivals [latency $pin]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "meco: %d registers of the top, mean clock arrival %.1f ps" [llength $arrivals] $mean]

# islands by their flip-flop
set islands {}
foreach instance [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop_1$} [$instance getName] -> island]} {
    dict set islands $island [centre $instance]
  }
}

# the quadrant's nets at the lane's pins and its output buffer
proc quadrant_nets {quadrant} {
  set block [ord::get_db_block]
  set lane [$block findInst u_lane$quadrant]
  set nets [dict create rt_valid [[$lane findITerm rt_valid] getNet]]
  for {set bit 0} {$bit < 3} {incr bit} {
    dict set nets rt_tag_$bit [[$lane findITerm "rt_tag\[$bit\]"] getNet]
  }
  set reset [$block findInst "ready_rst_n\\\[$quadrant\\\]\$_DFF_P_"]
  if {$reset eq "NULL"} {
    utl::error FLW 960 "no ready reset register of quadrant $quadrant"
  }
  dict set nets ready_reset_n [[$reset findITerm QN] getNet]
  dict set nets reset_register $reset
  set port_net [[$block findBTerm rt${quadrant}_valid] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[[$buffer findITerm A] getNet] getName] ne [[dict get $nets rt_valid] getName]} {
    utl::error FLW 961 "rt${quadrant}_valid is not driven by a buffer on the lane's rt_valid"
  }
  dict set nets buffer $buffer
  return $nets
}

# each quadrant's island: its flip-flop near the registers' mean arrival, then the shortest wire on
# the tag path, the latest of the quadrant's paths: the branch from each tag net's run between the
# lane's pin and its own buffer to the island, and the held valid from the island's x1 gate to the
# buffer of rtK_valid; then the detour of rt_valid, whose lane output drives it. The ready reset
# register's x1 scan output reaches the island too, and at 78 um its slew broke the limit
# at the slow corner, so islands beyond that come last.
proc box_distance {point corner other} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach axis {0 1} {
    set low [expr {min([lindex $corner $axis], [lindex $other $axis])}]
    set high [expr {max([lindex $corner $axis], [lindex $other $axis])}]
    set value [lindex $point $axis]
    set total [expr {$total + max(0.0, $low - $value, $value - $high)}]
  }
  expr {$total / double($units)}
}

set allowed 25.0
set reach_limit 60.0
set taken {}
set choice {}
puts [format "meco: %-8s %6s %10s %10s %10s %12s %12s" quadrant island "arrival" "offset" "reset um" "tag wire um" \
  "detour um"]
for {set quadrant 0} {$quadrant < $quadrants} {incr quadrant} {
  set nets [quadrant_nets $quadrant]
  set lane [$block findInst u_lane$quadrant]
  set valid_pin [centre [$lane findITerm rt_valid]]
  set valid_buffer [centre [dict get $nets buffer]]
  set reset [centre [dict get $nets reset_register]]
  set tags {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set tag_port [[$block findBTerm "rt${quadrant}_tag\[$bit\]"] getNet]
    set tag_buffer ""
    foreach iterm [$tag_port getITerms] {
      if {[$iterm isOutputSignal]} {
        set tag_buffer [centre [$iterm getInst]]
      }
    }
    if {$tag_buffer eq ""} {
      utl::error FLW 965 "rt${quadrant}_tag\[$bit\] is not driven by a buffer"
    }
    lappend tags [list [centre [$lane findITerm "rt_tag\[$bit\]"]] $tag_buffer]
  }
  set ranked {}
  dict for {island place} $islands {
    if {$island in $taken} {
      continue
    }
    set arrival [latency [get_pins spare_${island}_flop_1/CLK]]
    set offset [expr {abs($arrival - $mean)}]
    set branch 0.0
    foreach tag $tags {
      lassign $tag pin own_buffer
      set branch [expr {max($branch, [box_distance $place $pin $own_buffer])}]
    }
    set tag_detour [expr {$branch + [distance $place $valid_buffer]}]
    set valid_detour [expr {[distance $valid_pin $place] + [distance $place $valid_buffer] - [distance $valid_pin $valid_buffer]}]
    set reach [distance $reset $place]
    lappend ranked [list $island [expr {$offset > $allowed}] [expr {$reach > $reach_limit}] $tag_detour $valid_detour \
      $arrival $offset $reach]
  }
  set ranked [lsort -real -index 4 $ranked]
  set ranked [lsort -real -index 3 $ranked]
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  foreach row [lrange $ranked 0 3] {
    lassign $row island late far tag_detour valid_detour arrival offset reach
    puts [format "meco: %-8s %6d %10.1f %10.1f %10.1f %12.1f %12.1f%s%s" $quadrant $island $arrival $offset $reach \
      $tag_detour $valid_detour [expr {$late ? " (arrival too far from the mean)" : ""}] \
      [expr {$far ? " (reset too far)" : ""}]]
  }
  lassign [lindex $ranked 0] island late far
  if {$late || $far} {
    utl::error FLW 962 "no island for quadrant $quadrant is within $allowed ps of the mean arrival and $reach_limit um of the reset register"
  }
  lappend taken $island
  dict set choice $quadrant $island
  puts "meco: quadrant $quadrant on island $island"
}

# the change netlist on the chosen islands
set used_list [open $out/used_spares.txt w]
set changed {}
set opened {}
proc touch {net} {
  global changed
  dict set changed [$net getName] $net
}

# a net that loses a pin loses its wires, which would otherwise run to that pin
proc open_net {net} {
  global opened
  dict set opened [$net getName] 1
  touch $net
}

dict for {quadrant island} $choice {
  set nets [quadrant_nets $quadrant]
  set used {}
  set bound {}
  foreach input $change_inputs {
    if {[dict exists $nets $input]} {
      dict set bound $input [dict get $nets $input]
    }
  }
  dict set bound tie_high [[[$block findInst spare_${island}_tiehi_1] findITerm H] getNet]
  dict set bound tie_low [[[$block findInst spare_${island}_tielo_1] findITerm L] getNet]

  # spares by kind, in the order the netlist names its cells
  set mapped {}
  foreach cell $change_cells {
    lassign $cell name master pins
    set kind [cell_kind $master]
    set spare ""
    foreach instance [$block getInsts] {
      set instance_name [$instance getName]
      if {[string match spare_${island}_* $instance_name] && $instance_name ni $used &&
          [cell_kind [[$instance getMaster] getName]] eq $kind} {
        set spare $instance
        break
      }
    }
    if {$spare eq ""} {
      utl::error FLW 963 "island $island has no free $kind for $name"
    }
    lappend used [$spare getName]
    dict set mapped $name $spare
  }

  # the flip-flop's clock, scan enable and scan input stay; its scan output net takes the
  # change's wire on QN
  foreach cell $change_cells {
    lassign $cell name master pins
    set spare [dict get $mapped $name]
    foreach {pin wire} $pins {
      if {[$spare findITerm $pin] eq "NULL"} {
        utl::error FLW 964 "$master has no pin $pin"
      }
      if {[[$spare findITerm $pin] isOutputSignal] && $wire ni $change_outputs} {
        set present [[$spare findITerm $pin] getNet]
        if {$present ne "NULL"} {
          dict set bound $wire $present
        }
      }
    }
  }
  foreach input {clock scan_enable scan_in} {
    foreach cell $change_cells {
      lassign $cell name master pins
      foreach {pin wire} $pins {
        if {$wire eq $input} {
          dict set bound $input [[[dict get $mapped $name] findITerm $pin] getNet]
        }
      }
    }
  }
  foreach wire [concat $change_wires $change_outputs] {
    if {![dict exists $bound $wire]} {
      dict set bound $wire [odb::dbNet_create $block rt_hold${quadrant}_$wire]
    }
  }

  foreach cell $change_cells {
    lassign $cell name master pins
    set spare [dict get $mapped $name]
    foreach {pin wire} $pins {
      set iterm [$spare findITerm $pin]
      set net [dict get $bound $wire]
      set present [$iterm getNet]
      if {$present ne "NULL" && [$present getName] eq [$net getName]} {
        if {$wire ni {clock scan_enable scan_in}} {
          touch $net
        }
        continue
      }
      if {$present ne "NULL"} {
        open_net $present
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
    }
    puts "meco: quadrant $quadrant $name on [$spare getName]"
    puts $used_list "[$spare getName] rt_hold$quadrant/$name"
  }

  # the output buffer now takes the held valid
  set buffer_input [[dict get $nets buffer] findITerm A]
  open_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect [dict get $bound held_valid]
  touch [dict get $bound held_valid]
}

close $used_list

# nets that only gain pins keep their wires, and the router adds the branches to them; the touched
# nets are listed for the router and the net check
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
