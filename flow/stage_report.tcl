source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set out $::env(LEVEL_BUILD)/stages
file mkdir $out

load_design $stage.odb $::env(STAGE_SDC).sdc
set_propagated_clock [all_clocks]

# the layout before extraction, which drops the router's patches
write_def $out/$stage.def

# mean clock arrival at the registers, as the port budgets count it
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_wire_rc -clock -layer M5
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
}

set figures [open $out/$stage.txt w]
proc figure {name value} {
  upvar figures figures
  puts $figures [format "%-24s %s" $name $value]
}

# worst slack of one side at one corner, and the sum of failing slacks, in ps
proc worst {side scene} {
  with_output_to_variable report { report_checks -path_delay $side -scenes $scene -format end -digits 1 }
  if {[regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $report -> slack]} {
    return $slack
  }
  return none
}

proc total {side} {
  with_output_to_variable report { report_tns -$side -digits 1 }
  regexp {(-?[\d.]+)\s*$} [string trim $report] -> sum
  return $sum
}

figure setup_wns_slow_ps [worst max slow]
figure setup_tns_ps [total max]
figure hold_wns_slow_ps [worst min slow]
figure hold_wns_fast_ps [worst min fast]
figure hold_tns_ps [total min]

# cells, taps and macros over the core, fill and decap left out
set block [ord::get_db_block]
set area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  incr cells
}
set core [$block getCoreArea]
figure cells $cells
figure area_um2 [format %.1f [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]
figure utilization_pct [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# clock insertion delay at the registers, mean and spread, and the skew between registers that meet
foreach scene {slow fast} {
  figure insertion_mean_${scene}_ps [format %.1f [mean_clock_arrival vclk $scene]]
  with_output_to_variable report { report_clock_latency -scenes $scene -digits 1 }
  if {[regexp {([\d.]+)\s+([\d.]+) latency} $report -> early late]} {
    figure insertion_range_${scene}_ps "$early $late"
  }
  with_output_to_variable report { report_clock_skew -scenes $scene -digits 1 }
  if {[regexp {(-?[\d.]+) setup skew} $report -> skew]} {
    figure skew_setup_${scene}_ps $skew
  }
}
close $figures

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/${stage}_setup.txt
report_checks -path_delay min -group_path_count 20 -scenes fast -format full_clock_expanded -digits 1 \
  > $out/${stage}_hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $out/${stage}_limits.txt
