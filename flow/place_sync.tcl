# Each synchronizer's two stages go beside the flop that launches its crossing, so that the crossing
# wire is short and the first stage sees a sharp edge. The placer had pulled the first stages of the
# plane overrun flags toward the register block, up to 224 um from their flops.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set copies 0

foreach first [$block getInsts] {
  if {![string match *.stage1* [$first getName]]} {
    continue
  }
  # back from the data pin through inverters and buffers to the launching flop
  set data [[$first findITerm D] getNet]
  set source ""
  for {set step 0} {$step < 4 && $source eq "" && $data ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] isSequential]} {
      set source $driver
    } else {
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set data [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    }
  }
  if {$source eq ""} {
    utl::warn FLW 930 "[$first getName]: no flop drives its data, left in place"
    continue
  }

  # the second stage is the flop that the first stage drives, through inverters and buffers
  set second ""
  set driver $first
  for {set step 0} {$step < 4 && $second eq "" && $driver ne ""} {incr step} {
    set output [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set driver ""
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        set second $load
      } elseif {[llength [[$output getNet] getITerms]] == 2} {
        set driver $load
      }
    }
  }
  if {$second eq ""} {
    utl::warn FLW 932 "[$first getName]: its output reaches no flop directly, the second stage stays in place"
  }

  lassign [$source getLocation] x y
  $first setLocation $x [expr {$y + $row_height}]
  if {$second ne ""} {
    $second setLocation $x [expr {$y + 2 * $row_height}]
  }

  # A first stage whose data net has other loads gets a copy of the net's driver for itself, beside
  # it and kept from the repairs, so that its edge no longer follows the wire to those loads. Plane
  # 0's ready shared an inverter with a gate 28 um away and its first stage saw 118 ps of slew.
  set data [$first findITerm D]
  set driver ""
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength [[$data getNet] getITerms]] > 2 && ![[$driver getMaster] isSequential] && [llength $inputs] == 1} {
    set copy [odb::dbInst_create $block [$driver getMaster] "sync_driver_$copies"]
    set private [odb::dbNet_create $block "sync_data_$copies"]
    incr copies
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [[lindex $inputs 0] getNet]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $private
      }
    }
    $data disconnect
    $data connect $private
    $copy setLocation [expr {$x + [[$first getMaster] getWidth]}] [expr {$y + $row_height}]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    $private setDoNotTouch 1
    utl::info FLW 933 "[$first getName]: data from [$copy getName], a copy of [$driver getName]"
  }
  utl::info FLW 931 [format "%s and its second stage placed beside %s" [$first getName] [$source getName]]
}
if {$copies > 0} {
  global_connect
}
