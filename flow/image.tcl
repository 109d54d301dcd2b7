# Picture of a placed level, drawn by OpenROAD from the step's DEF
#   openroad -exit flow/image.tcl with LEFS, IMAGE_DEF, IMAGE_PNG,
#   IMAGE_RESOLUTION (um a pixel), IMAGE_HIDE and IMAGE_SHOW (display
#   controls, each a quoted name)

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

set options {}
foreach control $::env(IMAGE_HIDE) {
    lappend options -display_option [list $control false]
}
foreach control $::env(IMAGE_SHOW) {
    lappend options -display_option [list $control true]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
