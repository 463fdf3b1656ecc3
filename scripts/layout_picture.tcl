# Layout picture of a placed level

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave the supply grid and the wires out, so the floorplan reads at a small size
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
