set_thread_count $::env(LAYOUT_THREADS)

# one corner a session, since a session with several gives the fast view the slow clock-to-output
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*] {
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
read_spef $::env(SPEF)

# The model would count the ports' driving cell into every arc, so the constraints are read
# without set_driving_cell. The copies stay in the view folder.
set views $::env(VIEW_DIR)
proc without_drivers {source target replacements} {
  set input [open $source]
  set output [open $target w]
  foreach line [split [read $input] "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
      continue
    }
    puts $output [string map $replacements $line]
  }
  close $input
  close $output
}
set common $views/rru_common_$corner.sdc
without_drivers constraints/rru_common.sdc $common {}
set mode_sdc $views/rru_func_$corner.sdc
without_drivers constraints/rru_func.sdc $mode_sdc [list constraints/rru_common.sdc $common]

set ::clock_tree_built 1
read_sdc $mode_sdc
write_timing_model -library_name rru_[string tolower $corner] -cell_name rru $views/rru_[string tolower $corner].lib

# the abstract does not depend on the corner
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
