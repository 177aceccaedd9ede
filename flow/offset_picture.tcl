set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# registers and macros with a scheduled clock offset, from the flow's schedule
set block [ord::get_db_block]
set input [open $::env(SCHEDULE)]
set marked {}
foreach line [lrange [split [read $input] "\n"] 1 end] {
  if {$line eq ""} {
    continue
  }
  regsub {/[^/]*$} [lindex [split $line ","] 0] {} name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 992 "offset picture: $name of the schedule is not in $::env(DEF)"
  }
  lappend marked $inst
}
close $input
if {[llength $marked] == 0} {
  utl::error FLW 993 "offset picture: the schedule lists no pin"
}

# This session keeps only the macros and the marked registers, and gives each register a placement
# blockage four microns wider on every side, which shows at die scale. None of it is written back.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -exact $marked $inst] < 0} {
    odb::dbInst_destroy $inst
  }
}
set margin [expr {4 * [$block getDbUnitsPerMicron]}]
foreach inst $marked {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
utl::info FLW 994 "offset picture: [llength $marked] registers marked"

save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Blockages/Placement true} \
  -display_option [list "Misc/Detailed view" true] \
  $::env(IMAGE)
