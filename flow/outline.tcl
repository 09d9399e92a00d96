# 2.16 um is a whole number of rows (0.27), sites (0.054) and M4 and M5 tracks (0.048),
# so the core edges and every macro origin snapped to it sit on all of those grids
set grid 2.16
set margin $grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the target utilization, east and west edges the long ones
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {$grid * round(sqrt($core_area / $aspect) / $grid)}]
set height [expr {$grid * round($aspect * $width / $grid)}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
