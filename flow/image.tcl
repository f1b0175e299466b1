foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Routing Guides" visible false
save_image -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_IMAGE)
