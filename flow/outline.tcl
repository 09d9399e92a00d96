# The core edges and every macro origin snapped to 2.16 um sit on the row (0.27), site (0.054)
# and M4 and M5 track (0.048) grids.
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

unset -nocomplain ::env(CORE_UTILIZATION)
lassign $::env(CORE_AREA) x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
puts [format "outline: synthesized cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]
