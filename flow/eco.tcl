set_thread_count $::env(LAYOUT_THREADS)

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] {
        if {![string match *_250407.* $library]} {
          read_liberty -corner $corner $library
        }
      }
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $results/6_final.odb
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_extraction_rules_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Parasitics of the sign-off run where there are some, else an extraction of our own. They set only
# the figures before the round, since the layout tool's repair extracts again on its own.
set block [ord::get_db_block]
if {[info exists ::env(SIGNOFF_SPEF_DIR)] && [file exists $::env(SIGNOFF_SPEF_DIR)]} {
  foreach {corner tag} {slow SS fast FF} {
    set spef $::env(SIGNOFF_SPEF_DIR)/$tag.spef
    if {![file exists $spef]} {
      utl::error FLW 950 "no $tag parasitics in $::env(SIGNOFF_SPEF_DIR)"
    }
    read_spef -corner $corner $spef
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco_before.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/eco_before.spef
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the SRAMs' hold needs delay cells, which the platform bars from general use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
remove_fillers

# The layout tool's own repair of routed timing serves where the tools folder names one. Else the
# round is done by hand: the cells of the routed design stay where they are, and only new and
# resized cells are placed.
if {[info exists ::env(ECO_REPAIR_SCRIPT)] && $::env(ECO_REPAIR_SCRIPT) ne ""} {
  source $::env(ECO_REPAIR_SCRIPT)
} else {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # nets of new, resized or moved cells lose their wires and are routed again
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::info FLW 951 "eco: [llength $changed] cells added or changed, [dict size $touched] nets routed again"

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# final views again, the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
