source [file join [file dirname [info script]] timing_session.tcl]

set shown 10

# a path lies in the top, in one block, or crosses from one to the other
proc block_of {pin} {
  set head [lindex [split [get_full_name $pin] /] 0]
  expr {$head in $::blocks ? $head : "top"}
}

proc region_of {end} {
  set from [block_of [get_property $end startpoint]]
  set to [block_of [get_property $end endpoint]]
  expr {$from eq $to ? $from : "$from to $to"}
}

# an endpoint fails below the least slack of its check
set least [dict create max $::env(FLAT_SETUP_SLACK) min $::env(FLAT_HOLD_SLACK)]

set missed 0
foreach side $::env(TIMING_SIDES) {
  set check [dict get {max setup min hold} $side]
  set bar [dict get $least $side]

  # the worst path to every endpoint, worst first
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  set counts {}
  set worst {}
  set failures {}
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set region [region_of $end]
    dict incr counts $region
    if {![dict exists $worst $region]} {
      dict set worst $region $slack
    }
    if {$slack < $bar} {
      dict incr failures $region
      set total [expr {$total + $slack - $bar}]
    }
  }
  set failing [tcl::mathop::+ 0 {*}[dict values $failures]]

  puts [format "\n%s, %s: %d endpoints, least slack %+.1f ps" $check $::session_name [llength $ends] $bar]
  puts [format "  %-24s %9s %10s %8s" region endpoints "worst ps" failing]
  foreach region [lsort -dictionary [dict keys $counts]] {
    set count [expr {[dict exists $failures $region] ? [dict get $failures $region] : 0}]
    puts [format "  %-24s %9d %10.1f %8d" $region [dict get $counts $region] [dict get $worst $region] $count]
  }

  puts "  worst paths:"
  foreach end [lrange $ends 0 [expr {$shown - 1}]] {
    puts [format "  %8.1f ps  %s -> %s  (%s)" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [region_of $end]]
  }

  if {![llength $ends]} {
    set missed 1
    puts "  $check: no path is timed"
  } elseif {$failing} {
    set missed 1
    puts [format "  %s missed: %d endpoints under %+.1f ps, worst %+.1f ps, %.1f ps short in total" \
      $check $failing $bar [get_property [lindex $ends 0] slack] [expr {-$total}]]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
  } else {
    puts [format "  %s met: worst %+.1f ps, least %+.1f ps" $check [get_property [lindex $ends 0] slack] $bar]
  }
}

puts [format "\nflat timing %s: %s, setup at least %+.1f ps, hold at least %+.1f ps, %s s" $::session_name \
  [expr {$missed ? "missed" : "met"}] $::env(FLAT_SETUP_SLACK) $::env(FLAT_HOLD_SLACK) [elapsed]]
exit $missed
