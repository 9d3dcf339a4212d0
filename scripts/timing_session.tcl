set ::session_start [clock milliseconds]
set ::session_name "$::env(TIMING_MODE) $::env(TIMING_CORNER)"

proc elapsed {} {
  format %.0f [expr {([clock milliseconds] - $::session_start) / 1000.0}]
}

# the kit's simple cells carry timing groups on output pins, which every read reports
suppress_msg 1212

# standard cells first, since the first library read sets the time unit
foreach library $::env(TIMING_LIBRARIES) {
  read_liberty $library
}

foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# the top's parasitics at the top, a block's below each of its copies
set ::blocks {}
dict for {module files} $::env(TIMING_PARASITICS) {
  if {$module eq $::env(TIMING_TOP)} {
    foreach file $files {
      read_spef $file
    }
    continue
  }
  set copies [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
  if {![llength $copies]} {
    puts "fault: no copy of $module in $::env(TIMING_TOP)"
    exit 1
  }
  foreach copy $copies {
    lappend ::blocks [get_full_name $copy]
    foreach file $files {
      read_spef -path [get_full_name $copy] $file
    }
  }
}

# a driver without parasitics is a fault unless its net has no load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation "\n"] {
  set name [lindex [string trim $line] 0]
  if {$name eq "" || [string match Found* $line]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [$pin net]}]
  if {$net eq "NULL" || ($net ne "" && [llength [get_pins -of_objects $net]] == 1)} {
    continue
  }
  puts "unannotated driver: $name"
  incr bare
}
if {$bare} {
  puts "fault: $bare loaded drivers without parasitics"
  exit 1
}
puts "design $::env(TIMING_TOP): [llength [get_cells -hierarchical *]] instances, blocks [join $::blocks { }]"

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
foreach constraints $::env(TIMING_CONSTRAINTS) {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]

# every register clocked and every endpoint constrained, or the check would pass on what it can't see
with_output_to_variable gaps { check_setup -verbose -no_clock -unconstrained_endpoints }
if {[string trim $gaps] ne ""} {
  puts [join [lrange [split [string trim $gaps] "\n"] 0 20] "\n"]
  puts "fault: unclocked registers or unconstrained endpoints in $::session_name"
  exit 1
}

# the constraints of the top derate only its own typical-only memories; the lanes' memories need
# the same wider derate once they are read flat
foreach cell $::env(TIMING_TYPICAL_ONLY) {
  set library_cells [get_lib_cells -quiet */$cell]
  if {[llength $library_cells]} {
    set_timing_derate -early 0.90 -cell_delay $library_cells
    set_timing_derate -late 1.10 -cell_delay $library_cells
  }
}
puts "$::session_name: loaded in [elapsed] s"
