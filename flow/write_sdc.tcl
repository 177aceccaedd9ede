set_thread_count $::env(LAYOUT_THREADS)

# a mode's constraints in their post-tree form, flattened for the chip's timing
set platform $::env(PLATFORM_DIR)
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $library
    }
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
