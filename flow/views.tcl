# one corner a session, so that each view gets its own corner's delays
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set out $::env(LEVEL_BUILD)/views
file mkdir $out

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# abstract, before extraction drops the router's patches
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}

# the flow's constraints without the outside driver, which the model would otherwise count into
# every arc; scan stays free, so that the model carries the chain ports' arcs too
set constraints [open $::env(FLOW_SDC)]
set text [read $constraints]
close $constraints
set undriven [file join $out $name.view.sdc]
set file [open $undriven w]
puts $file [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}] "\n"]
close $file
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
