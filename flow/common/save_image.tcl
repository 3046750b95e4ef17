# Picture of a placed or routed DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells are drawn only above a few pixels, hence about 0.12 um a pixel
set die [[ord::get_db_block] getDieArea]
set width [expr { min(4000, int([ord::dbu_to_microns [$die dx]] / 0.12)) }]
if { [info exists ::env(IMAGE_WIDTH)] } {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Misc/Instances/Names true} \
  $::env(IMAGE_FILE)
