# ----------------------------------------------------------------------
# picture.tcl
# PNG of the layout
# ----------------------------------------------------------------------

set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef] {
    read_lef $lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram7_256x34.lef
read_def $::env(PICTURE_DEF)

# Routing and the supply mesh cover the whole strip, so the picture shows
# the macros, the placed cells and the lowest two metals
set hidden {}
foreach layer {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}

# About 1,100 pixels across the strip
set resolution 0.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image {*}$hidden -resolution $resolution [file normalize $::env(PICTURE)]
