# chains of each clock domain
set chains {mgmt_clk {0} fab_clk {1 2 3 4 5 6} core_clk {7 8 9 10 11 12 13 14 15}}
set synchronizer_first *.stage1*

set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# removes a net that nothing reads, with its driver and, in turn, what fed only that
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return
    }
    set driver [$pin getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_unread $input
      }
    }
  }
}

proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flops by domain, cut into one band of height per chain, each band stitched west to east
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains $port]} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port [list $inst {*}[center_of [$inst getBBox]]]
}

set listing [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $listing "chain,clock,position,instance"
set stitched 0
dict for {clock numbers} $chains {
  if {![dict exists $domains $clock]} {
    utl::error FLW 931 "no scan flops on $clock"
  }
  set flops [lsort -integer -index 2 [dict get $domains $clock]]
  set ordered [lmap number $numbers {
    set pin [$block findBTerm "scan_in\[$number\]"]
    list $number [lindex [center_of [$pin getBBox]] 1]
  }]
  set numbers [lmap item [lsort -integer -index 1 $ordered] { lindex $item 0 }]
  set count [llength $flops]
  set bands [llength $numbers]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set chain [lmap item [lsort -integer -index 1 [lrange $flops $first $last]] { lindex $item 0 }]

    # a chain never ends on a synchronizer's first stage, whose output may feed only the second
    set end [expr {[llength $chain] - 1}]
    set move $end
    while {$move >= 0 && [string match $synchronizer_first [[lindex $chain $move] getName]]} {
      incr move -1
    }
    if {$move < $end} {
      set keep [lindex $chain $move]
      set chain [lreplace $chain $move $move]
      lappend chain $keep
    }

    set number [lindex $numbers $band]
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$number\]"]
      $scan_in connect $net
    }
    set position 0
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [net_of $block [$inst findITerm QN]]
      puts $listing "$number,$clock,$position,[$inst getName]"
      incr position
      incr stitched
    }

    # scan_out is tied low in the RTL; the chain's end drives it through a buffer at the pin
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_unread $old
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out\[$number\]"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    $buffer setLocation {*}[center_of [$scan_out getBBox]]
    $buffer setPlacementStatus PLACED
  }
}
close $listing
global_connect
puts "scan: $stitched flops in [llength [concat {*}[dict values $chains]]] chains"

# scan_en is under case analysis, which the placement repair leaves unbuffered, so the repair
# runs once with the case lifted
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
