# Layout picture of a level's final DEF, drawn by OpenROAD in an offscreen session
#
# IMAGE_LEFS lists the technology LEF first, then the cells and blocks; IMAGE_DEF and IMAGE_PNG
# name the layout and the picture.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 480 $::env(IMAGE_PNG)
