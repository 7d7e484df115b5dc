# Picture of the routed layout: openroad reads the LEFs and the final DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 3.0 $::env(PICTURE_PNG)
