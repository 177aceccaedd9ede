set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set center_x [expr {($core_lx + $core_ux) / 2}]

proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc place_along {ports edge fixed from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set along [expr {$from + $step / 2}]
  foreach port $ports {
    if {$edge in {north south}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# north: one group per plane, fabric clock and reset at the middle
set planes [llength [bus_bits $block pl_valid]]
set cell_bits [bus_bits $block pl_cell]
set width [expr {[llength $cell_bits] / $planes}]
set credits [bus_bits $block pl_credit]
set valids [bus_bits $block pl_valid]
set stretch [expr {$core_width / $planes}]
for {set plane 0} {$plane < $planes} {incr plane} {
  set group [list [lindex $valids $plane]]
  lappend group {*}[lrange $cell_bits [expr {$plane * $width}] [expr {($plane + 1) * $width - 1}]]
  lappend group [lindex $credits $plane]
  set from [expr {$core_lx + $plane * $stretch + 2}]
  set to [expr {$core_lx + ($plane + 1) * $stretch - 2}]
  place_along $group north $die_uy $from $to
}
place_along {fab_clk fab_rst_n} north $die_uy [expr {$center_x - 1}] [expr {$center_x + 1}]

# south: egress at the spine, its handshake and the core clock and reset in the middle
set data [bus_bits $block eg_data]
set desc [bus_bits $block eg_desc]
set west_half [concat [lrange $data 0 127] [lrange $desc 0 23] eg_valid eg_ready]
set east_half [concat eg_first eg_last [lrange $desc 24 end] [lrange $data 128 end]]
set spread [expr {0.144 * [llength $west_half]}]
place_along $west_half south $die_ly [expr {$center_x - 1 - $spread}] [expr {$center_x - 1}]
place_along {core_clk core_rst_n} south $die_ly [expr {$center_x - 1}] [expr {$center_x + 1}]
place_along $east_half south $die_ly [expr {$center_x + 1}] [expr {$center_x + 1 + $spread}]

# west: register port, management clock and reset, scan inputs
set register [list mgmt_clk mgmt_rst_n cfg_req cfg_write cfg_ack {*}[bus_bits $block cfg_addr] \
  {*}[bus_bits $block cfg_wdata] {*}[bus_bits $block cfg_rdata]]
set middle [expr {$core_ly + $core_height / 2}]
place_along $register west $die_lx [expr {$middle - 0.3 * $core_height}] [expr {$middle + 0.3 * $core_height}]
place_along [concat [bus_bits $block scan_in] scan_en] west $die_lx $core_ly [expr {$middle - 0.3 * $core_height}]

# east: scan outputs
place_along [bus_bits $block scan_out] east $die_ux $core_ly [expr {$middle - 0.3 * $core_height}]

# every port must have its place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 900 "port [$bterm getName] has no pin place"
  }
}
