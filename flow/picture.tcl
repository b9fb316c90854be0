# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show the cells, macros and pins, leaving out the power grid
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
