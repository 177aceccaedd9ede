# Setup endpoints of a routed database within a slack bound at the slow corner alone, as the
# sign-off times it: its parasitics at SS, the functional constraints as they stand (core_clk at
# 645 ps for the faster grade). Writes one line per endpoint: slack, start and end clock, start and
# end point, so that the endpoints can be counted by class.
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

# the port budgets count from the mean clock arrival, which the constraints find from the
# parasitics at hand, so these are read first
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set bound $::env(SLACK_BOUND)
set report [open $::env(REPORT) w]
puts $report "# database $::env(DATABASE)"
puts $report "# parasitics $::env(SPEF)"
puts $report "# constraints $::env(SDC), setup at SS, endpoints with slack below $bound ps"
puts $report "slack\tstart_clock\tend_clock\tstartpoint\tendpoint"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]
foreach path $paths {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_name [expr {$start_clock eq "" || $start_clock eq "NULL" ? "-" : [get_name $start_clock]}]
  set end_name [expr {$end_clock eq "" || $end_clock eq "NULL" ? "-" : [get_name $end_clock]}]
  puts $report [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] $start_name $end_name \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
utl::info FLW 970 "[llength $paths] endpoints below $bound ps"
