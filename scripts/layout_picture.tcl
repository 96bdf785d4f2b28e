# ------------------------------------------------------------------------------
# layout_picture.tcl: picture of a layout from its DEF
# ------------------------------------------------------------------------------

# The layout tool draws no picture, so OpenROAD reads the stage's DEF; run
# by make picture, with QT_QPA_PLATFORM=offscreen.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# Cells, macros, pins and regions; the grid's metal would hide them.
set hidden {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad V9} {
  lappend hidden -display_option [list Layers/$layer false]
}

save_image -resolution $resolution {*}$hidden $::env(PICTURE_PNG)
