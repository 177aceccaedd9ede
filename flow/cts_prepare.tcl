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
