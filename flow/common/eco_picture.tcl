# Picture of the metal-only change: the part of the top that holds it, with
# the new nets highlighted. Selection needs the viewer, which runs here
# without a window.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc eco_picture {} {
    set options {}
    foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins "Shape Types/Pins"} {
        lappend options -display_option [list $control false]
    }
    select -type Net -name $::env(PICTURE_NETS) -highlight 0
    gui::clear_selections
    save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
}
gui::show eco_picture false
