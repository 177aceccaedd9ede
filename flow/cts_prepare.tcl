# the tree is routed on M5, whose resistance is under half the platform's clock estimate
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own and clock them far ahead of
# the registers, so their clock pins are taken off here and hung on the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "clock tree: [llength $::macro_clock_pins] SRAM clock pins held back"

# Registers with a planned offset are held back too, and each group is hung on a buffer of its own.
# At 645 ps the buffer arbiter's grant, decided from its candidate registers, missed by up to 8 ps
# into the link macros, the write bus and the candidate entries, while every path into those
# registers had 46 ps or more and their hold 42 ps or more. The chase's link_pending and read_bank
# select the link macros' read address and missed by up to 20 ps there, with 42 ps and more into
# them and 82 ps of hold from them. Release 2.1's tree clocked the groups 38 and 34 ps early at SS
# through its own imbalance, where 20 were planned, and its setup rested on that. With a balanced
# tree and 20 ps the flow ended 12.4 ps short, so the groups are clocked 40 and 35 ps early.
set ::register_groups {
  arbiter -40.0 {u_buffer.u_arbiter.candidate_valid* u_buffer.u_arbiter.candidate_plane* u_buffer.u_arbiter.bank_first*}
  chase -35.0 {u_egress.u_chase.link_pending* u_egress.u_chase.read_bank*}
}
set ::register_clock_pins {}
foreach {group offset patterns} $::register_groups {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members [list [$inst getName] CLK]
        [$inst findITerm CLK] disconnect
        break
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 945 "clock tree: no register matches group $group"
  }
  lappend ::register_clock_pins [list $group $offset $members]
  utl::info FLW 944 "clock tree: [llength $members] registers of group $group held back for an offset of $offset ps"
}
