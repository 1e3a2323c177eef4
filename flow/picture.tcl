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

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
# About 2,200 pixels across the strip
save_image -resolution 0.25 [file normalize $::env(PICTURE)]
