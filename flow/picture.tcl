read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the view needs the window, which draws cells only from about 0.1 um a
# pixel, and an image is at most 7200 pixels wide
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {max(0.1, $width / 7000.0)}]
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
