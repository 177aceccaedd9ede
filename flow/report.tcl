set_thread_count 8

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      if {[string match *SIMPLE_RVT_FF_nldm_250407* $library]} continue
      read_liberty -corner $corner $library
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]

# setup by path group at the slow corner: one group per clock, and the bounded crossings
puts $report "setup at the slow corner"
puts $report [format "%-14s %10s %12s %8s %8s" group wns_ps tns_ps failing ends]
set summary {}
foreach end [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 -endpoint_path_count 1] {
  set group [$end path_group_name]
  set slack [get_property $end slack]
  if {![dict exists $summary $group]} {
    dict set summary $group {1e30 0.0 0 0}
  }
  lassign [dict get $summary $group] worst total failing count
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  dict set summary $group [list $worst $total $failing [incr count]]
}
dict for {group figures} $summary {
  puts $report [format "%-14s %10.1f %12.1f %8d %8d" $group {*}$figures]
}

# hold at both corners
foreach corner {slow fast} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay min -scene $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  puts $report [format "hold at the %s corner: worst %.1f ps" $corner $worst]
}

# cells by threshold, taps left out
set thresholds {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr thresholds $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $thresholds]]
puts $report [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $thresholds L] [dict get $thresholds R] [dict get $thresholds SL] \
  [expr {100.0 * [dict get $thresholds SL] / $cells}]]
close $report

report_checks -path_delay max -scene slow -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 1 >> $::env(REPORT)
report_checks -path_delay min -scene fast -group_path_count 1 -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

# trial global route for congestion; the layout is not saved
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION)
