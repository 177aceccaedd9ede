# core outline from the netlist's area
# flops count at the size of their scan twin, since the swap to SDFH follows the floorplan
set utilization 0.62
set aspect 4.0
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

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 901 [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]
