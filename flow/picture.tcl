# Picture of a layout from its DEF, for the documents

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins, the top signal layer (M7) and the top straps; rails
# and the lower layers hide the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Misc/Instances/names" false}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
