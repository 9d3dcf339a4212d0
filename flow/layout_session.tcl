# A routed or placed layout loaded as the sign-off times it: the DEF read into a database of its own,
# the cuts given the kit's resistance, the wires extracted once routed (estimated before), and the
# level's constraints read after the wires, so that the port budgets count from the register that
# the sign-off takes as their reference.
#
# SESSION_DEF, SESSION_LEFS, SESSION_LIBS, SESSION_SDC, SESSION_PARASITICS (placement or extracted),
# SESSION_SPEF (written when extracted), PLATFORM_DIR, RCX_RULES

foreach lef $::env(SESSION_LEFS) {
  read_lef $lef
}
foreach library $::env(SESSION_LIBS) {
  read_liberty $library
}
read_def -order_wires $::env(SESSION_DEF)

# cut resistance from the kit's layer settings, in ohms; V9 as V8, which the settings leave out
set cuts {}
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $settings line] >= 0} {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilohms]} {
    dict set cuts $layer [expr {$kilohms * 1000.0}]
  }
}
close $settings
if {![dict exists $cuts V1]} {
  error "no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
dict set cuts V9 [dict get $cuts V8]
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

switch $::env(SESSION_PARASITICS) {
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SESSION_SPEF)
    read_spef $::env(SESSION_SPEF)
  }
  default {
    error "parasitics are placement or extracted, not $::env(SESSION_PARASITICS)"
  }
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SESSION_SDC)
