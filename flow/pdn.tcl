add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the M7 straps
# An M6 pair every 5.4 um crosses each context macro three times a net. Narrow straps take fewer
# routing tracks, and the wide spacing keeps VSS where the 0.288 um straps had it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 3.6 um keeps the rails' last stack within 3.6 um of the cells at row ends beside the
# macros, where clock buffers draw most, and puts two or three pairs over each link and reorder
# macro. The offset keeps the pairs clear of the 1 um gaps between the banks and between the
# spine's columns, which pdngen otherwise bridges with narrow M7 straps of its own, outside the
# pattern that the chip's M8 straps feed.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 2.17
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.224 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rule deck asks for
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# cell banks: M6 is the only horizontal layer over the bank row for the plane buses
define_pdn_grid -name bank -voltage_domains CORE -macro -cells {fakeram7_256x256} -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

# link and reorder macros
define_pdn_grid -name narrow -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo {0 0 0 0}
add_pdn_connect -grid narrow -layers {M4 M5}
add_pdn_connect -grid narrow -layers {M5 M6}

# A context macro draws 9 mW on 6 x 17 um in the IR analysis, its two clock pins' Liberty power
# and the stated 1 mW. It gets dense M5 and M7 straps of its own, and the chip's M8 straps feed
# those M7 straps where they cross them.
define_pdn_grid -name context -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {0 0 0 0}
add_pdn_stripe -grid context -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.2
add_pdn_stripe -grid context -layer M7 -width 0.544 -spacing 0.128 -pitch 2.16 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid context -layers {M4 M5}
add_pdn_connect -grid context -layers {M5 M6}
add_pdn_connect -grid context -layers {M6 M7} -cut_pitch {0.34 0.08}
