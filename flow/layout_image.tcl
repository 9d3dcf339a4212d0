read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and pins, with the supply rails and straps left out, the longer side in the
# number of pixels asked for
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1600}]
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {max($height, [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]) / double($pixels)}]
set area {}

# a change's nets alone, in the area that holds them: every other net's wires are left out
if {[info exists ::env(IMAGE_NETS)]} {
  set stream [open $::env(IMAGE_NETS)]
  set shown {}
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set shown $name 1
  }
  close $stream
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $shown [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# a part of the die alone, such as the top's column, where cells are too small to draw whole
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
  set resolution [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1]) / double($pixels)}]
}
save_image -resolution $resolution {*}[expr {$area eq "" ? "" : [list -area $area]}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
