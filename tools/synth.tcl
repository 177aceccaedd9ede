lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46}

# libraries at the slow corner, LVT first because the first file sets the units
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH after the floorplan.
# SDF and ICG cells stay out of mapping, while the clock gates of the RTL are kept.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_thread_count 8

# registers keep their names and polarity for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top rru {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/rru.v
