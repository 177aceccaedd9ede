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

proc pin_of {iterm} {
  get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Each SRAM clock pin gets a buffer of its own at the pin, fed from the tree net whose arrival
# brings the pin nearest its nominal arrival plus offset at both corners; the best of the nearest
# few is kept.
# On a leaf net the pin came 15 to 25 ps late, behind the leaf's load and the wire to the pin.
# A tap loads its net with the wire to the buffer. Taps on the second level's trunks, up to 220 um
# from them, put 160 ps of slew on a third of the tree and made it 30 ps late, so the wire that a
# tap adds is priced beyond 40 um, and the delay that a tap gives the net's own loads counts as
# skew, like the pin's own error.
# The size and threshold of the buffer set its delay into the pins, in steps finer than a level of
# the tree, and each cell's guess is corrected by what it measured.
set buffer_delays {BUFx2_ASAP7_75t_R 100.0 BUFx2_ASAP7_75t_L 90.0 BUFx3_ASAP7_75t_R 88.0 BUFx3_ASAP7_75t_L 80.0
  BUFx4_ASAP7_75t_R 77.0 BUFx4_ASAP7_75t_L 70.0 BUFx6f_ASAP7_75t_L 58.0 BUFx8_ASAP7_75t_L 52.0 BUFx12f_ASAP7_75t_L 46.0}
set wire_delay 0.1
set tap_reach 40.0
set candidates {}
foreach entry [tree_nets $block core_clk] {
  lassign $entry net driver
  set arrival [late_arrival [pin_of $driver]]
  if {$arrival eq ""} {
    continue
  }
  set places {}
  set watched {}
  foreach iterm [$net getITerms] {
    lappend places [location $iterm]
    if {[$iterm isInputSignal] && [llength $watched] < 3} {
      set pin [pin_of $iterm]
      lappend watched [list $pin [late_arrival $pin]]
    }
  }
  lappend candidates [list $net $arrival $places $watched]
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

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clkbuf_macro_$number"]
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

  set best ""
  set best_score 1e30
  set best_error 0.0
  set best_load 0.0
  set tried {}
  for {set try 0} {$try < 16 && $best_score >= 3.0} {incr try} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net arrival places
      set reach 1e30
      foreach place $places {
        lassign $place x y
        set reach [expr {min($reach, double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
      }
      dict for {master delay} $buffer_delays {
        if {[list [$net getName] $master] in $tried} {
          continue
        }
        lappend ranked [list [expr {abs($arrival + $delay + $wire_delay * $reach - $target) \
          + max(0.0, $reach - $tap_reach)}] $master $candidate]
      }
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] guess master candidate
    lassign $candidate net arrival places watched
    lappend tried [list [$net getName] $master]
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $input connect $net
    estimate_parasitics -placement
    set error [expr {[late_arrival [get_pins $name/$terminal]] - $target}]
    dict set buffer_delays $master [expr {[dict get $buffer_delays $master] + $error}]
    set fast_error [expr {[late_arrival [get_pins $name/$terminal] fast] - $nominal(fast) - $offset}]
    if {abs($fast_error) > abs($error)} {
      set error $fast_error
    }

    # the delay that the net's loads took on, from the tree before any tap
    set load_delay 0.0
    foreach load $watched {
      lassign $load pin before
      set load_delay [expr {max($load_delay, [late_arrival $pin] - $before)}]
    }
    set score [expr {max(abs($error), $load_delay)}]
    if {$score < $best_score} {
      set best $net
      set best_master $master
      set best_score $score
      set best_error $error
      set best_load $load_delay
    }
    $input disconnect
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  $input connect $best
  utl::info FLW 942 [format "clock tree: %s from %s by %s, %+.1f ps from its target at the worse corner, its loads %+.1f ps" \
    $pin_name [$best getName] $best_master $best_error $best_load]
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
