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

set missed 0
foreach side $::env(TIMING_SIDES) {
  set check [dict get {max setup min hold} $side]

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
    if {$slack < 0} {
      dict incr failures $region
      set total [expr {$total + $slack}]
    }
  }
  set failing [tcl::mathop::+ 0 {*}[dict values $failures]]

  puts "\n$check, $::session_name: [llength $ends] endpoints"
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

  if {$failing} {
    set missed 1
    puts [format "  %s missed: %d failing endpoints, total %.1f ps" $check $failing $total]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
  } elseif {[llength $ends]} {
    puts "  $check met"
  } else {
    set missed 1
    puts "  $check: no path is timed"
  }
}

puts "\nflat timing $::session_name: [expr {$missed ? "missed" : "met"}], [elapsed] s"
exit $missed
