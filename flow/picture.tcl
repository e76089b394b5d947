# Layout picture from the placed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, with the power grid and the taps left out
set options {}
foreach {control visible} {
  "Nets/Power" false "Nets/Ground" false "Instances/Physical/*" false
  "Layers/M8" false "Layers/M9" false "Layers/V8" false "Layers/V9" false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 1200 {*}$options $::env(PICTURE_FILE)
