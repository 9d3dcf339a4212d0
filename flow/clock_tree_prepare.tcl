# clock wires are estimated on M5, whose resistance is about a third of the platform's figure
set_wire_rc -clock -layer M5

# the tree builder would put the memories on a tree of their own, clocked well ahead of the
# registers that meet them, so their clock pins leave the clock net until the register tree stands
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in [env_var_or_empty CLOCK_TREE_BLOCKS]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::memory_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::memory_clock_pins] memory clock pins held off the tree"
