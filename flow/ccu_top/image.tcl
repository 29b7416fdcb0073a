read_db $::env(IMAGE_DB)

# routed view, with the supply nets hidden so that the cells and signal wires show
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options [file normalize $::env(IMAGE_FILE)]
