source [file dirname [info script]]/clock_tree_prepare_lp.tcl

# The top's registers are clocked at the lanes' registers' latency. Release 1.1 left that delay to
# the tree builder, which spread it over the branches; here it stands in one chain of buffers from
# the clock port, with every sink of the top below it, so that the builder delays the four lanes'
# clock pins instead of thousands of branches.
set block [ord::get_db_block]
set clock [[$block findBTerm vclk] getNet]
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set stages $::env(CLOCK_TRUNK_STAGES)

set sinks {}
foreach iterm [$clock getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni [env_var_or_empty CLOCK_TREE_BLOCKS]} {
    lappend sinks $iterm
  }
}

# the chain runs north from the clock port, one buffer every few rows
set box [[lindex [[$block findBTerm vclk] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[lindex [[$block getCoreArea] ll] 1] + [ord::microns_to_dbu 2.0]}]
set step [ord::microns_to_dbu 1.08]
set source $clock
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master clkbuf_trunk_$stage]
  $buffer setLocation $x [expr {$y + $stage * $step}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block clknet_trunk_$stage]
  $source setSigType CLOCK
  [$buffer findITerm Y] connect $source
  set_dont_touch [get_cells clkbuf_trunk_$stage]
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $source
}
global_connect
utl::info FLW 936 "[llength $sinks] clock sinks of the top moved below a trunk of $stages [$master getName]"
