# floorplan sizes
set bank_row_share 0.60
set min_channel 18.0
set gap 1.0
set pin_clearance 6.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set center_x [expr {($core_lx + $core_ux) / 2}]

# The central channel opens over the egress pins with room for their port buffers beside them.
# With 1 um between the last pins and the SRAMs, the buffers spilled under the SRAM corners and
# global routing overflowed there.
set egress_west $core_ux
set egress_east $core_lx
foreach bterm [$block getBTerms] {
  if {[string match eg_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set egress_west [expr {min($egress_west, double([$box xMin]) / $dbu)}]
    set egress_east [expr {max($egress_east, double([$box xMax]) / $dbu)}]
  }
}
set spine_channel [expr {max($min_channel, 2 * max($center_x - $egress_west, $egress_east - $center_x) + 2 * $pin_clearance)}]

# instances of one macro, in the order of the first index in their names
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set index 0
    regexp {\[(\d+)\]} [$inst getName] -> index
    lappend found [list $index [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $item 2 }]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# pins lie on the west edge in R0 and on the east edge in MY
proc put {inst x y pins} {
  set orientation [expr {$pins eq "west" ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

set banks [macros_of $block fakeram7_256x256]
set contexts [macros_of $block fakeregfile_32x46]
set links {}
set reorders {}
foreach inst [macros_of $block fakeram7_256x32] {
  if {[string match *reorder* [$inst getName]]} {
    lappend reorders $inst
  } else {
    lappend links $inst
  }
}
if {[llength $links] != [llength $banks] || [llength $reorders] != 2} {
  utl::error FLW 920 "expected one link macro per bank and two reorder macros"
}

# sides, each listed from the spine outward
set west_count [expr {[llength $banks] / 2}]
set west_banks [lreverse [lrange $banks 0 [expr {$west_count - 1}]]]
set east_banks [lrange $banks $west_count end]
set west_links [lreverse [lrange $links 0 [expr {$west_count - 1}]]]
set east_links [lrange $links $west_count end]

lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $links 0]] link_width link_height

# channels from the bank row's share of the length
set side_banks [llength $east_banks]
set side_channels [expr {1 + ($side_banks - 1) / 2}]
set fixed [expr {2 * ($side_banks * $bank_width + 2 * $link_width + $gap + ($side_banks / 2) * $gap)}]
set channel [expr {($bank_row_share * ($core_ux - $core_lx) - $fixed - $spine_channel) / (2 * $side_channels)}]
set channel [expr {max($channel, $min_channel)}]

# spine: two columns a side, the inner one facing the central channel
set inner_x [expr {$center_x - $spine_channel / 2 - $link_width}]
set outer_x [expr {$inner_x - $gap - $link_width}]
set upper_y [expr {$core_ly + $link_height + $gap}]
set west_inner [lrange $west_links 0 1]
set west_outer [concat [lrange $west_links 2 end] [lindex $reorders 0]]
foreach inst $west_inner y [list $core_ly $upper_y] {
  if {$inst ne ""} { put $inst $inner_x $y east }
}
foreach inst $west_outer y [list $core_ly $upper_y] {
  if {$inst ne ""} { put $inst $outer_x $y west }
}
set inner_x [expr {$center_x + $spine_channel / 2}]
set outer_x [expr {$inner_x + $link_width + $gap}]
set east_inner [lrange $east_links 0 1]
set east_outer [concat [lrange $east_links 2 end] [lindex $reorders 1]]
foreach inst $east_inner y [list $core_ly $upper_y] {
  if {$inst ne ""} { put $inst $inner_x $y west }
}
foreach inst $east_outer y [list $core_ly $upper_y] {
  if {$inst ne ""} { put $inst $outer_x $y east }
}
set spine_west [expr {$center_x - $spine_channel / 2 - 2 * $link_width - $gap}]
set spine_east [expr {$center_x + $spine_channel / 2 + 2 * $link_width + $gap}]
set spine_top [expr {$upper_y + $link_height}]

# banks: the first faces the spine, the others pair up across a channel
set edge [expr {$spine_west - $channel}]
set position 0
foreach inst $west_banks {
  set x [expr {$edge - $bank_width}]
  put $inst $x $core_ly [expr {$position % 2 ? "west" : "east"}]
  set edge [expr {$x - ($position % 2 ? $channel : $gap)}]
  set west_end $x
  incr position
}
set edge [expr {$spine_east + $channel}]
set position 0
foreach inst $east_banks {
  put $inst $edge $core_ly [expr {$position % 2 ? "east" : "west"}]
  set east_end [expr {$edge + $bank_width}]
  set edge [expr {$east_end + ($position % 2 ? $channel : $gap)}]
  incr position
}

# contexts: the end planes at the free ends, the middle planes on top of the spine
lassign [size_of [lindex $contexts 0]] context_width context_height
set planes [llength $contexts]
put [lindex $contexts 0] [expr {($core_lx + $west_end - $context_width) / 2}] $core_ly east
put [lindex $contexts end] [expr {($east_end + $core_ux - $context_width) / 2}] $core_ly west
set middle [lrange $contexts 1 end-1]
set west_middle [lrange $middle 0 [expr {[llength $middle] / 2 - 1}]]
set east_middle [lrange $middle [llength $west_middle] end]
set y [expr {$spine_top + $gap}]
foreach inst [lreverse $west_middle] {
  put $inst [expr {$center_x - $spine_channel / 2 - $context_width}] $y east
  set y [expr {$y + $context_height + $gap}]
}
set y [expr {$spine_top + $gap}]
foreach inst $east_middle {
  put $inst [expr {$center_x + $spine_channel / 2}] $y west
  set y [expr {$y + $context_height + $gap}]
}

puts [format "macros: channels %.1f um, spine channel %.1f um, bank row %.1f to %.1f um (%.0f%% of the length)" \
  $channel $spine_channel $west_end $east_end [expr {100 * ($east_end - $west_end) / ($core_ux - $core_lx)}]]
