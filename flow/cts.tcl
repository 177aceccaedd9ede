set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Planned clock offsets of SRAM clock pins from the nominal arrival, as pattern and ps, early
# negative. None is planned: a common late offset on the link macros (+10 ps) left them within
# 10 ps of their target in a trial, and the chase's and the pools' paths into them missed by more.
# Register groups with an offset are listed where their clock pins are held back.
set offsets {}

proc late_arrival {pin {corner slow}} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  return ""
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# nets of a clock's tree, each with the output pin that drives it, through buffers and inverters
proc tree_nets {block clock} {
  set found {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list $net $iterm]
        continue
      }
      set master [[$iterm getInst] getMaster]
      set outputs [lmap term [[$iterm getInst] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      if {[llength $outputs] == 1 && [regexp {^(BUF|INV|CLKBUF|HB)} [$master getName]]} {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $found
}

# nominal arrival: the mean late arrival over a sample of the register clock pins, at each corner
estimate_parasitics -placement
set registers [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set step [expr {max(1, [llength $registers] / 2000)}]
foreach corner {slow fast} {
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    set arrival [late_arrival [lindex $registers $index] $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set nominal($corner) [expr {$sum / $count}]
}
utl::info FLW 941 [format "clock tree: core_clk nominal arrival %.1f ps at SS and %.1f ps at FF over %d sampled register pins" \
  $nominal(slow) $nominal(fast) $count]

# Each SRAM clock pin gets a buffer of its own at the pin, fed from the tree net whose arrival
# brings the pin nearest its nominal arrival plus offset at both corners; the best of the nearest
# few is kept.
# On a leaf net the pin came 15 to 25 ps late, behind the leaf's load and the wire to the pin.
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 30.0
set wire_delay 0.1
set candidates {}
foreach entry [tree_nets $block core_clk] {
  lassign $entry net driver
  set arrival [late_arrival [get_pins [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]]
  if {$arrival ne ""} {
    lappend candidates [list $net {*}[location $driver] $arrival]
  }
}
set schedule [open $::env(RESULTS_DIR)/skew_schedule.csv w]
puts $schedule "pin,offset_ps"
set number 0
set sinks {}
foreach entry $::macro_clock_pins {
  lassign $entry name terminal
  set pin_name "[string map {\\ ""} $name]/$terminal"
  set offset 0.0
  foreach {pattern value} $offsets {
    if {[string match $pattern $pin_name]} {
      set offset $value
    }
  }
  lappend sinks [list $pin_name $offset [list [list $name $terminal]]]
}
foreach entry $::register_clock_pins {
  lassign $entry group offset members
  lappend sinks [list $group $offset $members]
}

# a register group's buffer sits at the middle of its registers, and its arrival is read at the first
foreach sink $sinks {
  lassign $sink pin_name offset members
  set iterms [lmap member $members { [$block findInst [lindex $member 0]] findITerm [lindex $member 1] }]
  lassign [lindex $members 0] name terminal
  set iterm [lindex $iterms 0]
  set pin_x 0
  set pin_y 0
  foreach member_iterm $iterms {
    lassign [location $member_iterm] x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set target [expr {$nominal(slow) + $offset}]

  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$number"]
  set pin_net [odb::dbNet_create $block "clknet_macro_$number"]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  foreach member_iterm $iterms {
    $member_iterm connect $pin_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  incr number

  # each try corrects the guess of the buffer's delay by what it measured
  set best ""
  set best_error 1e30
  set tried {}
  for {set try 0} {$try < 8 && abs($best_error) >= 3.0} {incr try} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      if {[$net getName] in $tried} {
        continue
      }
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      lappend ranked [list [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target)}] \
        $net $arrival $distance]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score net arrival distance
    lappend tried [$net getName]
    $input connect $net
    estimate_parasitics -placement
    set error [expr {[late_arrival [get_pins $name/$terminal]] - $target}]
    set buffer_delay [expr {$buffer_delay + $error}]
    set fast_error [expr {[late_arrival [get_pins $name/$terminal] fast] - $nominal(fast) - $offset}]
    if {abs($fast_error) > abs($error)} {
      set error $fast_error
    }
    if {abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
    }
    $input disconnect
  }
  $input connect $best
  utl::info FLW 942 [format "clock tree: %s from %s, %+.1f ps from its target at the worse corner" $pin_name \
    [$best getName] $best_error]
  if {$offset != 0.0} {
    foreach member $members {
      puts $schedule "[string map {\\ ""} [lindex $member 0]]/[lindex $member 1],[format %g $offset]"
    }
  }
}
global_connect
close $schedule
estimate_parasitics -placement

# a clock port that still drives registers directly gets a buffer of its own
foreach clock {core_clk fab_clk mgmt_clk} {
  set net [[$block findBTerm $clock] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name clkbuf_root_$clock \
      -net_name clknet_root_$clock
    utl::info FLW 943 "clock tree: $clock drove its loads directly and got a root buffer"
  }
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The later stages see scan_en free, so that repairs buffer its net, which case analysis would
# hide from them. Its paths are not timed, since the port has no input delay.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# the SRAMs' hold needs delay cells, which the platform bars from general use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
