set_thread_count $::env(LAYOUT_THREADS)

set platform $::env(PLATFORM_DIR)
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
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the sign-off run's parasitics, one file a corner, or the flow's own extraction at both corners
if {[info exists ::env(SPEF_DIR)]} {
  set parasitics $::env(SPEF_DIR)
  foreach {corner tag} {slow SS fast FF} {
    read_spef -corner $corner $::env(SPEF_DIR)/$tag.spef
  }
} elseif {[info exists ::env(SPEF)]} {
  set parasitics $::env(SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  # a global-routed database, whose grid is priced before detailed routing
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "global routes"
}

set report [open $::env(REPORT) w]
puts $report "database $::env(DATABASE)"
puts $report "parasitics $parasitics"

proc pins {pattern} {
  set found [get_pins -quiet -regexp $pattern]
  if {[llength $found] == 0} {
    utl::error FLW 960 "no pin matches $pattern"
  }
  return $found
}

proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -scene $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack]}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc row {label found} {
  if {$found eq ""} {
    return [format "%-44s no path" $label]
  }
  lassign $found slack start end
  return [format "%-44s %8.1f ps  %s -> %s" $label $slack $start $end]
}

# loop ends
set link_clock [pins {u_buffer\.gen_bank\[\d+\]\.u_bank\.u_link\.u_macro/clk}]
set link_inputs [pins {u_buffer\.gen_bank\[\d+\]\.u_bank\.u_link\.u_macro/(addr_in|ce_in|we_in).*}]
set cell_stage [pins {u_buffer\.gen_bank\[\d+\]\.u_bank\.stage_(address|valid|write).*/D}]
set pool_registers [pins {u_allocator\.gen_pool\[\d+\]\.u_pool\.(list_head|slots)\[.*/D}]
set pool_clock [pins {u_allocator\.gen_pool\[\d+\]\.u_pool\.[a-z_]+(\[\d+\])*\$.*/CLK}]
set context_clock [pins {gen_plane\[\d+\]\.u_ingress\.u_context\.u_context\.u_macro/rclk}]
set context_inputs [pins {gen_plane\[\d+\]\.u_ingress\.u_context\.u_context\.u_macro/(wdata_in|waddr_in|wen_in).*}]
set forward_data [pins {gen_plane\[\d+\]\.u_ingress\.u_context\.forward_(head|tail)\[.*/D}]
set forward_clock [pins {gen_plane\[\d+\]\.u_ingress\.u_context\.forward_(head|tail)\[.*/CLK}]

# the three one-cycle loops, worst setup at SS
set loops [list \
  "chase: link read to link address" $link_clock $link_inputs \
  "chase: link read to cell address" $link_clock $cell_stage \
  "pop: link read to next head and pool" $link_clock $pool_registers \
  "pop: pool to link address" $pool_clock $link_inputs \
  "context: read to write data" $context_clock $context_inputs \
  "context: read to forwarding registers" $context_clock $forward_data \
  "context: forwarding registers to write" $forward_clock $context_inputs]
puts $report "\nloops, setup at SS"
foreach {label from to} $loops {
  puts $report [row $label [worst max slow -from $from -to $to]]
}

# worst core_clk paths, one per endpoint
puts $report "\nworst core_clk paths, setup at SS"
set rank 0
foreach path [find_timing_paths -path_delay max -scene slow -path_group core_clk -group_path_count 20 \
    -endpoint_path_count 1] {
  puts $report [format "%2d %8.1f ps  %s -> %s" [incr rank] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# each macro clock pin, with the paths that it launches and those that it captures
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $early $late]
    }
  }
  return {nan nan}
}
puts $report "\nmacro clock pins: arrival (early:late) and worst slack of launched and captured paths"
puts $report [format "%-52s %-13s %-13s %-26s %-26s %-26s" pin "arrival SS" "arrival FF" \
  "setup SS launch/capture" "hold SS launch/capture" "hold FF launch/capture"]
foreach inst [get_cells -regexp {.*\.u_macro}] {
  set name [get_full_name $inst]
  foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $clock_pin is_clock]} {
      continue
    }
    set pin_name [get_property $clock_pin lib_pin_name]
    set captured {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set data_pin [get_property $pin lib_pin_name]
      if {[get_property $pin is_clock] || ($pin_name eq "wclk" && ![string match w* $data_pin]) ||
          ($pin_name eq "rclk" && ![string match r* $data_pin])} {
        continue
      }
      lappend captured $pin
    }
    set launched [expr {$pin_name eq "wclk" ? "" : $clock_pin}]
    set figures {}
    foreach corner {slow fast} {
      lappend figures [format "%.1f:%.1f" {*}[arrival $clock_pin $corner]]
    }
    foreach {side corner} {max slow min slow min fast} {
      set pair {}
      foreach {direction ends} [list -from $launched -to $captured] {
        if {$ends eq ""} {
          lappend pair "-"
          continue
        }
        set found [worst $side $corner $direction $ends]
        lappend pair [expr {$found eq "" ? "-" : [format "%.1f" [lindex $found 0]]}]
      }
      lappend figures [join $pair /]
    }
    puts $report [format "%-52s %-13s %-13s %-26s %-26s %-26s" $name/$pin_name {*}$figures]
  }
}
close $report

# the loops' worst paths in full
foreach {label from to} $loops {
  report_checks -path_delay max -scene slow -from $from -to $to -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $::env(REPORT)
}
