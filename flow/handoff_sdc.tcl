set name "$::env(SDC_TOP) $::env(SDC_MODE) $::env(SDC_CORNER)"
set side [dict get {slow max fast min} $::env(SDC_CORNER)]
set check [dict get {max setup min hold} $side]

proc fault {message} {
  puts "fault: $message"
  exit 1
}

# hand-off constraints stand alone: every data port has a -max and a -min budget, each against a
# register clock pin, and nothing is sourced
proc check_resolved {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[string first /opt/signoff $text] >= 0} {
    fault "$file names /opt/signoff"
  }
  set budgets {}
  set references {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay .* -(max|min) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction bound port]} {
      fault "unparsed line in $file: $line"
    }
    if {![regexp { -reference_pin \[get_pins \{([^\}]+)\}\] } $line -> pin]} {
      fault "no reference pin in $file: $line"
    }
    dict set budgets $direction,$port,$bound 1
    dict set references $pin 1
  }
  set ports [concat [lmap port [all_inputs -no_clocks] { list input [get_full_name $port] }] \
    [lmap port [all_outputs] { list output [get_full_name $port] }]]
  set missing 0
  foreach entry $ports {
    lassign $entry direction port
    foreach bound {max min} {
      if {![dict exists $budgets $direction,$port,$bound]} {
        puts "no -$bound $direction delay: $port"
        incr missing
      }
    }
  }
  if {$missing} {
    fault "$missing port budgets missing from $file"
  }
  return "[file tail $file], [dict size $budgets] port budgets against [join [dict keys $references] {, }]"
}

# the kit's simple cells carry timing groups on output pins, which every read reports
suppress_msg 1212

# standard cells first, since the first library read sets the time unit
foreach library $::env(SDC_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
read_spef $::env(SDC_SPEF)

# the source's port budgets refer to a register clock pin once the tree is built
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(SDC_CONSTRAINTS) }
if {[string trim $messages] ne ""} {
  puts $messages
  fault "messages while reading $::env(SDC_CONSTRAINTS)"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SDC_AGAINST)]} {
  check_resolved $::env(SDC_CONSTRAINTS)
}

# the constraints as the timer holds them
if {[info exists ::env(SDC_WRITE)]} {
  write_sdc -no_timestamp $::env(SDC_WRITE)
  puts "written: [check_resolved $::env(SDC_WRITE)]"
}

# endpoints without a check, and the slack at every endpoint and through every port
with_output_to_variable gaps { check_setup -unconstrained_endpoints }
set unconstrained 0
if {[string trim $gaps] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $gaps -> unconstrained]} {
  puts $gaps
  fault "unparsed check_setup report"
}

set slacks {}
foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
    dict set slacks $pin $slack
  }
}
if {![dict size $slacks]} {
  fault "no $check path is timed in $name"
}
set worst [tcl::mathfunc::min {*}[dict values $slacks]]

set figures [dict create worst $worst endpoints [dict size $slacks] unconstrained $unconstrained]
dict for {pin slack} $slacks {
  dict set figures "endpoint $pin" $slack
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  dict set figures "port [get_full_name $port]" [get_property $port slack_$side]
}
set stream [open $::env(SDC_FIGURES) w]
dict for {key value} $figures {
  puts $stream [list $key $value]
}
close $stream
set summary [format "%s: worst %s slack %.1f ps, %d endpoints, %d unconstrained" $name $check $worst \
  [dict size $slacks] $unconstrained]
if {![info exists ::env(SDC_AGAINST)]} {
  puts $summary
  exit 0
}

# against the source's figures at the same corner: the worst slack must agree within 0.1 ps and the
# counts exactly. So must the slack at every endpoint and port at the corner where the reference pins
# were picked. At the other corner the source refers its budgets to the register nearest that corner's
# mean, so those slacks may move by the gap between the two registers, which is shown; the worst slack
# there may move as far as they do, since it can be a port's.
set expected {}
set stream [open $::env(SDC_AGAINST)]
foreach line [split [string trim [read $stream]] "\n"] {
  if {[llength $line] != 2} {
    fault "unparsed line in $::env(SDC_AGAINST): $line"
  }
  dict set expected {*}$line
}
close $stream

set totals {worst endpoints unconstrained}
set keys $totals
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $figures]]] {
  if {$key ni $totals} {
    lappend keys $key
  }
}

set each [expr {$::env(SDC_CORNER) eq $::env(SDC_RESOLVED_AT)}]
set differences {}
set moved 0
set most 0.0
foreach key $keys {
  set label [expr {$key in $totals ? "$check $key" : "$check slack at $key"}]
  if {![dict exists $figures $key]} {
    lappend differences "$label: [dict get $expected $key] in the source, none here"
    continue
  }
  if {![dict exists $expected $key]} {
    lappend differences "$label: none in the source, [dict get $figures $key] here"
    continue
  }
  set source [dict get $expected $key]
  set here [dict get $figures $key]

  # unconstrained ports have infinite slack in both
  if {$source eq $here} {
    continue
  }
  if {![string is double -strict $source] || ![string is double -strict $here]} {
    lappend differences "$label: $source in the source, $here here"
    continue
  }
  set gap [expr {abs($here - $source)}]
  if {$gap <= 0.1} {
    continue
  }
  if {$key eq "worst" && !$each} {
    set worst_gap [list $gap $label $source $here]
  } elseif {$each || $key in $totals} {
    lappend differences "$label: $source in the source, $here here"
  } else {
    incr moved
    set most [expr {max($most, $gap)}]
  }
}

if {[info exists worst_gap] && [lindex $worst_gap 0] > $most + 0.1} {
  lappend differences "[lindex $worst_gap 1]: [lindex $worst_gap 2] in the source, [lindex $worst_gap 3] here"
}
if {[llength $differences]} {
  foreach difference [lrange $differences 0 19] {
    puts "difference: $difference"
  }
  puts "$summary; [llength $differences] differences from the source"
  exit 1
}
if {$moved} {
  puts [format "%s; as the source but for %d endpoint and port slacks up to %.1f ps apart, where the source\
    refers to the register nearest this corner's mean" $summary $moved $most]
} else {
  puts "$summary; as the source"
}
