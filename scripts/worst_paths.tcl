source [file join [file dirname [info script]] timing_session.tcl]

# setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $::env(TIMING_CORNER)]
set check [dict get {max setup min hold} $side]
set shown 5

# the lane read flat, as its Liberty model, or alone
set models [get_cells -quiet -filter "ref_name == fbc_lane" *]
if {[llength $::blocks]} {
  set view flat
  set lanes $::blocks
} elseif {[llength $models]} {
  set view model
  set lanes [lmap cell $models { get_full_name $cell }]
} else {
  set view lane
  set lanes {}
}
set ports [expr {$view eq "lane" ? "ports" : "top"}]

# a lane copy, the level's own logic, or the level's ports, which count as the top's own above a lane
proc region_of {object} {
  set type [sta::object_type $object]
  if {$type eq "Port" || ($type eq "Pin" && [$object is_top_level_port])} {
    return $::ports
  }
  set head [lindex [split [get_full_name $object] /] 0]
  expr {$head in $::lanes ? $head : ($::view eq "lane" ? "lane" : "top")}
}

proc record {args} {
  puts [join $args \t]
}

# every delay of a path: the launch clock or input delay, clock to output, then each cell and each
# wire of the data path, and the capture side
proc delay_split {end} {
  set capture_kind [expr {[$end is_output_delay] ? "output" : "clock"}]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set margin [sta::time_sta_ui [$end margin]]
  set edge [expr {$::side eq "max" ? [get_property [$end target_clk] period] : 0.0}]
  set slack [get_property $end slack]

  set points [get_property $end points]
  set first [lindex $points 0]
  set start [$first pin]
  set arrival [sta::time_sta_ui [$first arrival]]
  set cells 0.0
  set nets 0.0
  set stages 0
  set previous $arrival
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set time [sta::time_sta_ui [$point arrival]]
    set delay [expr {$time - $previous}]
    set previous $time
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port] ? $direction eq "output" : $direction eq "input"} {
      set nets [expr {$nets + $delay}]
    } else {
      set cells [expr {$cells + $delay}]
      incr stages
    }
  }

  # a pin's arrival starts a search of its own, which ends the path, so it comes last
  if {[$start is_top_level_port]} {
    set launch_kind input
    set launch $arrival
  } else {
    set launch_kind clock
    set clock_pins [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      puts "fault: no single clock pin on the instance of [get_full_name $start]"
      exit 1
    }
    set launch [get_property [lindex $clock_pins 0] arrival_$::side\_rise]
  }

  dict create launch_kind $launch_kind launch $launch to_output [expr {$arrival - $launch}] cells $cells stages $stages \
    nets $nets capture_kind $capture_kind capture $capture margin $margin edge $edge slack $slack
}

# the first figure of a report line that ends in the given words, or the default where there is none
proc report_figure {report words {default ""}} {
  if {[regexp -line "^\\s*(-?\[0-9.\]+)(\\s+-?\[0-9.\]+)?\\s+$words\$" $report line figure]} {
    return $figure
  }
  if {$default eq ""} {
    puts "fault: no line '$words' in the report of the worst path"
    exit 1
  }
  return $default
}

record view $view $::env(TIMING_MODE) $::env(TIMING_CORNER) $check

# worst paths, each to its own endpoint
set ends [lrange [find_timing_paths -path_delay $side -group_path_count $shown -endpoint_path_count 1 -sort_by_slack] \
  0 [expr {$shown - 1}]]
if {![llength $ends]} {
  puts "fault: no $check path is timed"
  exit 1
}
set rank 0
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set from [region_of $start]
  set to [region_of $finish]
  record path [incr rank] [format %.1f [get_property $end slack]] [get_full_name $start] [get_full_name $finish] \
    [expr {$from eq $to ? $from : "$from to $to"}]
}

# path ends live only until the next search, so the split of the worst is taken first
set worst [lindex $ends 0]
set worst_slack [get_property $worst slack]
set start [get_property $worst startpoint]
set finish [get_property $worst endpoint]
set split [delay_split $worst]
set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
with_output_to_variable report [list report_checks -path_delay $side -from $from -to $finish \
  -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1]
puts $report

# uncertainty and reconvergence pessimism from the report, and the split must add up to its times
set uncertainty [expr {abs([report_figure $report "clock uncertainty" 0.0])}]
set pessimism [expr {abs([report_figure $report "clock reconvergence pessimism" 0.0])}]
set reported_arrival [report_figure $report "data arrival time"]
set reported_required [report_figure $report "data required time"]
set sign [expr {$side eq "max" ? 1 : -1}]
set added [expr {[dict get $split launch] + [dict get $split to_output] + [dict get $split cells] + [dict get $split nets]}]
set expected [expr {[dict get $split edge] + [dict get $split capture] \
  - $sign * ($uncertainty - $pessimism + [dict get $split margin])}]
if {abs($added - $reported_arrival) > 0.3 || abs($expected - $reported_required) > 0.3} {
  puts "fault: the split of the worst path adds up to [format %.1f $added] and [format %.1f $expected] ps,\
    the report to $reported_arrival and $reported_required ps"
  exit 1
}
set figures {}
foreach {name key} {launch launch to_output to_output cells cells stages stages nets nets capture capture} {
  set value [dict get $split $key]
  if {$name in {launch capture}} {
    set name ${name}_[dict get $split ${key}_kind]
  }
  lappend figures $name=[expr {$name eq "stages" ? $value : [format %.1f $value]}]
}
record split {*}$figures $check=[format %.1f [dict get $split margin]] uncertainty=[format %.1f $uncertainty] \
  pessimism=[format %.1f $pessimism] slack=[format %.1f [dict get $split slack]]

# worst slack of every class, by the region each path starts in and the region it ends in
set starts {}
foreach object [concat [all_registers -cells] [all_inputs -no_clocks]] {
  dict lappend starts [region_of $object] $object
}

set classes {}
dict for {from objects} $starts {
  foreach end [find_timing_paths -from $objects -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set to [region_of [get_property $end endpoint]]
    set class [expr {$from eq $to ? $from : "$from to $to"}]
    set slack [get_property $end slack]
    if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
      dict set classes $class [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
}

# the classes must hold the worst path, or some start was left out of them
set least [tcl::mathfunc::min {*}[lmap {class values} $classes { lindex $values 0 }]]
if {abs($least - $worst_slack) > 0.05} {
  puts "fault: worst class slack [format %.1f $least] ps, worst path [format %.1f $worst_slack] ps"
  exit 1
}
foreach class [lsort -dictionary [dict keys $classes]] {
  lassign [dict get $classes $class] slack from to
  record class $class [format %.1f $slack] $from $to
}

puts "worst paths $view $::session_name: done, [elapsed] s"
