foreach name {LEF_FILES IMAGE_DEF IMAGE_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "layout_image: $name is not set"
        exit 1
    }
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# VIEW
# Rails and cell shapes hide the floorplan at block scale, so the picture
# shows macros, cells, straps and pins only.
set resolution 2.0
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
set options {}
foreach {control value} {
    Layers/* false
    Layers/met4 true
    Layers/met5 true
    Nets/Signal false
    Instances/Physical/* false
    Misc/Instances/Pins false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
    puts stderr "layout_image: no picture was written"
    exit 1
}
