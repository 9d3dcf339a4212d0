source [file join [file dirname [info script]] timing_session.tcl]

# a register on a port path may sit 5% of the period or 30 ps from the mean, whichever is larger;
# times are in ps, the kit's unit
set share 0.05
set least 30.0

# clock arrival at a register, midway between the early and the late edge
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc block_of {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::blocks ? $head : ""}
}

# registers at either end of the paths that start at a group's input ports or pass its block pins
proc registers_at {objects paths} {
  set found {}
  if {[llength [lindex $paths 1]]} {
    foreach end [find_timing_paths {*}$paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
      if {[$end is_check]} {
        dict set found [get_full_name [[$end target_clk_path] pin]] 1
      }
    }
  }
  foreach pin [get_fanin -to $objects -flat -startpoints_only] {
    dict set found [get_full_name $pin] 1
  }
  dict keys $found
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set level $::env(TIMING_TOP)
set missed 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set period [get_property $clock period]
  set allowed [expr {max($share * $period, $least)}]

  # the level's own registers, without memories and the blocks' registers
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_memory]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [latency $pin]
  }
  set own [dict filter $arrivals script {pin time} { expr {[block_of $pin] eq ""} }]
  if {![dict size $own]} {
    puts "fault: no register of $level is clocked by [get_name $clock]"
    exit 1
  }
  lassign [statistics [dict values $own]] mean earliest latest

  # groups by the name before the first underscore: the level's ports, and each block's pins
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend groups [lindex [split [get_full_name $port] _] 0] $port
  }
  foreach block $::blocks {
    foreach pin [get_pins $block/*] {
      dict lappend groups "$block/[lindex [split [get_name $pin] _] 0]" $pin
    }
  }

  puts "\n$level [get_name $clock], $::session_name: [dict size $own] registers, mean arrival [format %.1f $mean] ps,\
    allowed [format %.1f $allowed] ps from it"
  puts [format "  %-16s %9s %9s %9s %9s %9s %6s" group registers "mean ps" "first ps" "last ps" "worst ps" over]
  set worst 0.0
  dict for {group objects} $groups {
    set times {}
    set over 0
    set group_worst 0.0
    if {[string match */* $group]} {
      set paths [list -through $objects]
    } else {
      set paths [list -from [lmap port $objects { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]]
    }
    foreach pin [registers_at $objects $paths] {
      if {![dict exists $arrivals $pin]} {
        continue
      }
      set time [dict get $arrivals $pin]
      lappend times $time
      set offset [expr {abs($time - $mean)}]
      set group_worst [expr {max($group_worst, $offset)}]
      if {$offset > $allowed} {
        incr over
        puts "  over: $pin at [format %.1f $time] ps"
      }
    }
    if {![llength $times]} {
      continue
    }
    lassign [statistics $times] group_mean first last
    puts [format "  %-16s %9d %9.1f %9.1f %9.1f %9.1f %6d" $group [llength $times] $group_mean $first $last \
      $group_worst $over]
    set worst [expr {max($worst, $group_worst)}]
    if {$over} {
      set missed 1
    }
  }

  foreach block $::blocks {
    set times [dict values [dict filter $arrivals script {pin time} { expr {[block_of $pin] eq $block} }]]
    lassign [statistics $times] block_mean first last
    puts [format "  block %s: %d registers, mean %.1f ps (%.1f to %.1f), %.1f ps from the mean of %s" $block \
      [llength $times] $block_mean $first $last [expr {$block_mean - $mean}] $level]
  }

  puts [format "runs: %s %s %s: insertion %.1f ps (%.1f to %.1f), skew %.1f ps, port skew %.1f ps, allowed %.1f ps" \
    $level $::env(TIMING_MODE) $::env(TIMING_CORNER) $mean $earliest $latest [expr {$latest - $earliest}] $worst $allowed]
}

puts "\nport skew $level $::session_name: [expr {$missed ? "missed" : "met"}], [elapsed] s"
exit $missed
