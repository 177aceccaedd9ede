# Each synchronizer's two stages go beside the flop that launches its crossing, so that the crossing
# wire is short and the first stage sees a sharp edge. The placer had pulled the first stages of the
# plane overrun flags toward the register block, up to 224 um from their flops.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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
  utl::info FLW 931 [format "%s and its second stage placed beside %s" [$first getName] [$source getName]]
}
