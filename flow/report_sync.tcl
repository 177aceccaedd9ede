# synchronizer first stages at the slow corner: the slew at the data pin, the distance from the
# launching flop and the slack of the crossing
set_thread_count $::env(LAYOUT_THREADS)

set platform $::env(PLATFORM_DIR)
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*] {
      if {![string match *_250407.* $library]} {
        read_liberty $library
      }
    }
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc corner_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [$box xMin] [$box yMin]
}

set report [open $::env(REPORT) w]
puts $report "first_stage\td_slew_ps\tlaunch\tdistance_um\tslack_ps"
foreach pin [get_pins -hierarchical *.stage1*/D] {
  set first [get_full_name [get_cells -of_objects $pin]]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set start [get_full_name [get_property $path startpoint]]
  regsub {/[A-Z]+$} $start {} launch
  lassign [corner_of $first] x y
  lassign [corner_of $launch] launch_x launch_y
  set distance [expr {double(abs($launch_x - $x) + abs($launch_y - $y)) / $dbu}]
  puts $report [format "%s\t%.1f\t%s\t%.1f\t%.1f" $first [get_property $pin slew_max] $launch $distance \
    [get_property $path slack]]
}
close $report
