set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# registers of the clock schedule, and those that match MARK (the release's own fix)
set block [ord::get_db_block]
set marked {}
set input [open $::env(SCHEDULE)]
foreach line [lrange [split [read $input] "\n"] 1 end] {
  if {$line ne ""} {
    regsub {/[^/]*$} [lindex [split $line ","] 0] {} name
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 995 "release picture: $name of the schedule is not in $::env(DEF)"
    }
    lappend marked $inst
  }
}
close $input
set scheduled [llength $marked]
foreach inst [$block getInsts] {
  foreach pattern $::env(MARK) {
    if {[string match $pattern [$inst getName]]} {
      lappend marked $inst
    }
  }
}
if {[llength $marked] == $scheduled} {
  utl::error FLW 996 "release picture: no register matches $::env(MARK)"
}

# The standard cells other than the marked ones are taken out of this session, and the clock wires stay.
# Each marked register gets a placement blockage six microns wider on every side, which shows at die
# scale. None of it is written back.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -exact $marked $inst] < 0} {
    odb::dbInst_destroy $inst
  }
}
set margin [expr {6 * [$block getDbUnitsPerMicron]}]
foreach inst $marked {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
utl::info FLW 997 "release picture: $scheduled scheduled registers and [expr {[llength $marked] - $scheduled}] of the fix marked"

# the macros and the routed clock wires
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Blockages/Placement true} \
  -display_option [list "Misc/Detailed view" true] \
  $::env(IMAGE)
