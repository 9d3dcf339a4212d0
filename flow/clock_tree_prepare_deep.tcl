source $::env(FLOW_DIR)/clock_tree_prepare_lp.tcl

# The quadrant streams cross the top to the lanes' tile inputs behind one port buffer each. Hold
# repair is kept off those nets: the layout tool counts the port budgets from another reference
# register than the sign-off does, and saw a hold miss there that the sign-off's timer does not. On
# the first twolevel layout, lane 3's in_valid held +28.3 ps at FF with the buffer that the repair
# added and +11.5 ps without it, and the buffer's 41 ps at SS took the top's share of the path to
# 515.7 ps, over the lane's budget of 490 ps.
set kept 0
foreach lane [[ord::get_db_block] getInsts] {
  if {[[$lane getMaster] getName] ne "fbc_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    if {![string match in_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] != 1} {
      continue
    }
    $net setDoNotTouch 1
    [$input getNet] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 960 "hold repair kept off $kept quadrant stream nets into the lanes"
