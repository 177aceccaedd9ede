add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only horizontal layer over the SRAM columns, so its straps keep the coarse pitch
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rule deck asks for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply bars on M4 join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
