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
  # Back from the data pin through inverters and buffers to the launching flop. The floorplan's
  # repair can put a chain of buffers between a high-fanout flop and the first stage, as it did to
  # plane 0's ready, so the walk goes up to 8 cells deep and counts their inversions.
  set data [[$first findITerm D] getNet]
  set source ""
  set inversions 0
  for {set step 0} {$step < 8 && $source eq "" && $data ne "NULL"} {incr step} {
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
      set source_net $data
    } else {
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set data [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
      if {[string match INV* [[$driver getMaster] getName]]} {
        incr inversions
      }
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

  # A first stage whose data net has other loads gets a driver of its own, fed from the launching
  # flop's output net, beside it and kept from the repairs, so that its edge no longer follows the
  # wire to those loads. Plane 0's ready shared an inverter with a gate 28 um away and its first stage
  # saw 118 ps of slew. The driver is an inverter or a buffer, as the chain it replaces inverts or not.
  set data [$first findITerm D]
  set driver ""
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength [[$data getNet] getITerms]] > 2 && ![[$driver getMaster] isSequential]} {
    set master [expr {$inversions % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sync_driver_$copies"]
    set private [odb::dbNet_create $block "sync_data_$copies"]
    incr copies
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $source_net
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
    utl::info FLW 933 "[$first getName]: data from [$copy getName] ($master), fed by [$source getName] past [$driver getName]"
  }
  utl::info FLW 931 [format "%s and its second stage placed beside %s" [$first getName] [$source getName]]
}
if {$copies > 0} {
  global_connect
}
