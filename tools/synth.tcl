lassign $argv top out

set_thread_count $::env(SYNTH_THREADS)

# slow corner in three threshold flavours, standard cells first for the units
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}

# DFFHQx4 and the falling-edge, asynchronous and latch cells have no scan twin, scan flops
# and clock gates come from the flow, and the platform keeps its smallest gates out for pin access
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# wire estimate from the technology
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef -library $lef
}

# registers stay as written and store their own value, so that scan and the equivalence
# check pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options {}
foreach name $::env(SYNTH_DEFINES) {
  lappend options -define $name
}
foreach name $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $name
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# port budgets count from the registers' mean clock arrival, so the clock tree's depth is
# neither gained at inputs nor lost at outputs
set_layout_estimate -figures {latency 0}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
