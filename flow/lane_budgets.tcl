# The lanes' share of each path across their edge, measured on a routed top at one corner: for
# every lane pin the worst arrival (inputs) or the latest time that still meets the capture
# (outputs), counted from the mean clock arrival at the top's registers, which the trees keep equal
# to the lanes'. An input's figure is the delay outside the lane; an output's is the period less the
# time left after the pin. Inputs also get their earliest arrival, the least delay outside. The
# lane's budgets in its own constraints are these, with a margin, and the top's constraints hold
# the rest: the latest at the slow corner, the earliest at the fast one.
#
# The session's settings (flow/layout_session.tcl) and LANE_BUDGET_OUT

source [file dirname [info script]]/layout_session.tcl

set period [expr {[get_property [get_clocks vclk] period]}]
set mean [mean_clock_arrival vclk]
set uncertainty 30.0

# pins of every lane copy, grouped by the lane's port name with bus bits joined
set groups {}
foreach lane [get_cells -filter "ref_name == fbc_lane" *] {
  foreach pin [get_pins -of_objects $lane] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "vclk"} {
      continue
    }
    regsub {\[\d+\]$} $port {*} group
    dict lappend groups $group $pin
  }
}

set out [open $::env(LANE_BUDGET_OUT) w]
puts $out [format "%-16s %-6s %10s %11s %s" port side outside_ps earliest_ps worst_pin]
dict for {group pins} $groups {
  set direction [get_property [lindex $pins 0] direction]
  set worst ""
  set worst_pin ""
  set earliest ""
  foreach pin $pins {
    set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set arrival_pin [expr {[sta::time_sta_ui [[sta::vertex_worst_arrival_path [lindex [$pin vertices] end] max] arrival]]}]
    set slack [expr {[sta::time_sta_ui [$end slack]]}]
    if {$direction eq "input"} {
      # delay outside: the arrival at the lane's pin after the launch edge's mean arrival
      set outside [expr {$arrival_pin - $mean}]
      set first [sta::vertex_worst_arrival_path [lindex [$pin vertices] end] min]
      if {$first ne "NULL"} {
        set soonest [expr {[sta::time_sta_ui [$first arrival]] - $mean}]
        if {$earliest eq "" || $soonest < $earliest} {
          set earliest $soonest
        }
      }
    } else {
      # the time left after the pin, as the lane's own check counts it
      set required_pin [expr {$arrival_pin + $slack}]
      set outside [expr {$period + $mean - $uncertainty - $required_pin}]
    }
    if {$worst eq "" || $outside > $worst} {
      set worst $outside
      set worst_pin [get_full_name $pin]
    }
  }
  set earliest [expr {$earliest eq "" ? "-" : [format %.1f $earliest]}]
  if {$worst eq ""} {
    puts $out [format "%-16s %-6s %10s %11s %s" $group $direction none $earliest -]
  } else {
    puts $out [format "%-16s %-6s %10.1f %11s %s" $group $direction $worst $earliest $worst_pin]
  }
}
close $out
