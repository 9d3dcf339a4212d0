# clock wires are estimated on M5, whose resistance is about a third of the platform's figure
set_wire_rc -clock -layer M5

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The memories' clock pins sit behind clock gates of their own. Each gate's clock pin leaves the
# clock net until the register tree stands, and flow/clock_tree_lp.tcl then clocks it from a
# buffer beside it; the tree builder would otherwise put the gates on a tree of their own, well
# ahead of the registers.
set ::memory_clock_pins {}
set ::memory_gate_pins {}
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in [env_var_or_empty CLOCK_TREE_BLOCKS]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    if {[$iterm getNet] eq "NULL" || [lsearch -exact $held $iterm] >= 0} {
      continue
    }
    lappend held $iterm
    if {[$iterm getInst] eq $inst} {
      lappend ::memory_clock_pins [list $iterm [$iterm getNet]]
    } else {
      lappend ::memory_gate_pins $iterm
    }
    $iterm disconnect
  }
}
utl::info FLW 933 "[llength $held] clock pins of memories or of their gates held off the tree"
