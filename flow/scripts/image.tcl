# Layout picture of a level's final DEF, drawn by OpenROAD in an offscreen session
#
# IMAGE_LEFS lists the technology LEF first, then the cells and blocks; IMAGE_DEF and IMAGE_PNG
# name the layout and the picture.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Metal1 to Metal3 only, without supply nets, fill or taps. At the README's size the straps
# above would cover everything, while the lower layers show the cell strips, the empty channels
# and the blocks' obstructions as solid outlines.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in {Metal1 Metal2 Metal3}} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell" "Instances/Physical/Welltap" "Misc/Instances/Pins"} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Misc/Instances/Names" true]
save_image -width 960 {*}$options $::env(IMAGE_PNG)
