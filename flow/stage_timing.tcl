# Timing of a stage's layout at one corner as the sign-off times it (flow/layout_session.tcl), with
# the port budgets' reference register, setup at the slow corner and hold at each.
#
# The session's settings, STAGE_TIMING_CORNER (slow or fast) and STAGE_TIMING_OUT (the prefix of the
# figures and reports)

set corner $::env(STAGE_TIMING_CORNER)
set out $::env(STAGE_TIMING_OUT)

source [file dirname [info script]]/layout_session.tcl

set figures [open $out.txt w]
proc figure {name value} {
  upvar figures figures
  puts $figures [format "%-24s %s" $name $value]
}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]
}

foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  figure port_reference [lindex [split $chosen ,] 1]
}
figure insertion_mean_${corner}_ps [format %.1f [mean_clock_arrival vclk]]
if {$corner eq "slow"} {
  figure setup_wns_${corner}_ps [worst max]
  figure setup_ports_in_${corner}_ps [worst max -from [all_inputs]]
  figure setup_ports_out_${corner}_ps [worst max -to [all_outputs]]
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${out}_setup.txt
}
figure hold_wns_${corner}_ps [worst min]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > ${out}_hold.txt
close $figures
