set report [open $::env(REPORT) w]
set stage $::env(STAGE)
puts $report "stage $stage"

# setup at the slow corner and hold at both, by path group: one group per clock, and the bounded crossings
proc by_group {side corner} {
  set summary {}
  foreach end [find_timing_paths -path_delay $side -scene $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set group [$end path_group_name]
    set slack [get_property $end slack]
    if {![dict exists $summary $group]} {
      dict set summary $group {1e30 0.0 0 0}
    }
    lassign [dict get $summary $group] worst total failing count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set summary $group [list $worst $total $failing [incr count]]
  }
  return $summary
}

foreach {side corner} {max slow min slow min fast} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  dict for {group figures} [by_group $side $corner] {
    puts $report [format "%s %s %s: wns %.1f ps, tns %.1f ps, %d failing of %d" $check $corner \
      [string map {" " _} $group] {*}$figures]
  }
}

# cells by threshold, hold buffers and utilization; taps, fill and decaps left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set thresholds {L 0 R 0 SL 0}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr thresholds $flavour
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set cells [tcl::mathop::+ {*}[dict values $thresholds]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $thresholds L] [dict get $thresholds R] [dict get $thresholds SL] \
  [expr {100.0 * [dict get $thresholds SL] / $cells}]]
puts $report [format "hold buffers %d, %.1f um2 of %.1f um2 (%.2f%%)" $hold_count $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# clock arrivals at the register and macro clock pins, late at the slow corner and early at the fast one
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock $early $late]
    }
  }
  return ""
}
if {$stage ne "placed"} {
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set found [arrival $pin $corner]
      if {$found ne ""} {
        dict lappend arrivals [lindex $found 0] [lrange $found 1 2]
      }
    }
    dict for {clock values} $arrivals {
      set early [lmap value $values { lindex $value 0 }]
      set late [lmap value $values { lindex $value 1 }]
      set spread [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late], \
        [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
      puts $report [format "clock %s %s: %d pins, insertion %.1f ps, mean %.1f ps, spread %.1f ps" \
        $clock $corner [llength $values] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $spread]
    }
  }
}

# unconstrained endpoints, leaving out input ports that nothing reads
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set unread {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input" &&
      [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
    lappend unread $name
  } else {
    lappend unconstrained $name
  }
}
puts $report "unconstrained endpoints [llength $unconstrained] [lrange $unconstrained 0 9]"
puts $report "unread inputs [llength $unread] $unread"

# macros inside the core, on the grid, upright or mirrored about y, and apart
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax] || [$inst getOrient] ni {R0 MY} ||
      [$box xMin] % $grid || [$box yMin] % $grid || ![$inst isFixed]} {
    lappend illegal $name
  }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend illegal "$name/$other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $report "illegal macros [llength $illegal] $illegal"

# supply pins of every instance on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $report "unconnected supply pins [llength $loose] [lrange $loose 0 9]"

# signal nets with two or more pins and no wire, once routed
if {$stage in {routed final}} {
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  puts $report "unrouted nets [llength $open] [lrange $open 0 9]"
}
close $report

report_checks -path_delay max -scene slow -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 1 >> $::env(REPORT)
report_checks -path_delay min -scene fast -group_path_count 3 -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
