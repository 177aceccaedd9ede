set_thread_count $::env(LAYOUT_THREADS)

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
source $platform/setRC.tcl

# after the tree the constraints take their post-tree form
if {![info exists ::env(STAGE)]} {
  set ::env(STAGE) placed
}
if {$::env(STAGE) ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] figures.tcl]

# trial global route for congestion; the layout is not saved
if {[info exists ::env(CONGESTION)]} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION)
}
