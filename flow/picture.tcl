# Layout picture of a stage's DEF, for the README

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and routing hide the placement, so only cells, macros and pins are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
