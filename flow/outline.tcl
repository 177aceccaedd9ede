# core outline: release 1.x's die, so that the block keeps its slot, pins and pin order
# The core is 8605 sites by 430 rows (464.670 x 116.100 um) inside a 2.16 um margin, a die of
# 468.990 x 120.420 um (56,475.8 um2, against the 56,500 um2 bar). It is no longer sized from the
# netlist's area: a synthesis aimed at a shorter period needs more cell area than the three site
# columns that the bar leaves. The starting utilization that results is reported here.
set core_sites 8605
set core_rows 430
set margin 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# flops count at the size of their scan twin, since the swap to SDFH follows the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 901 [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
