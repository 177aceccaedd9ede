set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# cells, macros and the clock wires, with the fill left out
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option [list "Misc/Detailed view" true] \
  $::env(IMAGE)
