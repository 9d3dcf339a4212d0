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
save_image -resolution [expr {max($height, [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]) / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
