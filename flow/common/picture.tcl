# Picture of a layout from its DEF

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid and the pin labels would hide the cells and the signal wires
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins "Shape Types/Pins"} {
    lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
