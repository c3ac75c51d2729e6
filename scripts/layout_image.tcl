foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
save_image -resolution 0.1 $::env(IMAGE_PNG)
exit
