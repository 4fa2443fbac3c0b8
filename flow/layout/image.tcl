set platform $::env(LAYOUT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_64x21 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$memory.lef
}
if {[info exists ::env(LAYOUT_BLOCK_LEFS)]} {
  foreach lef $::env(LAYOUT_BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# cells and macros, and only the layers named in IMAGE_LAYERS
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $::env(IMAGE_LAYERS)} {
    lappend options -display_option [list Layers/$layer false]
  }
}
# Single cells are too small to draw at this size, so a placed level shows its cell density.
if {$::env(IMAGE_DENSITY)} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
