set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macro origins: x on the site grid, y on the 2.16 um grid of rows and M4 tracks,
# so that the macro pins line up with the M4 tracks
set site 0.054
set grid 2.16
proc on_grid {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set ways [macros_of fakeram_256x64]
set stripe [macros_of fakeram_256x128]
set link_state [macros_of fakeram7_128x64]
if {[llength $ways] != 8 || [llength $stripe] != 1 || [llength $link_state] != 1} {
  error "floorplan: expected 8 ways, 1 striping map and 1 link state table, found [llength $ways], [llength $stripe], [llength $link_state]"
}
set stripe [lindex $stripe 0]
set link_state [lindex $link_state 0]

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# columns from west to east
set west_band 14.0
set compare_channel 28.0
set state_channel 16.0
set way_width [width_of [lindex $ways 0]]
set way_height [height_of [lindex $ways 0]]
set west_x [on_grid [expr {$core_x0 + $west_band}] $site]
set east_x [on_grid [expr {$west_x + $way_width + $compare_channel}] $site]
set state_x [on_grid [expr {$east_x + $way_width + $state_channel}] $site]
set east_region [expr {$core_x1 - $state_x - [width_of $stripe]}]

# way stack, four high, hung from the north edge
set north_margin $grid
set way_pitch [expr {$grid * ceil($way_height / $grid)}]
set stack_top [expr {$core_y1 - $north_margin}]
set stack_bottom [on_grid [expr {$stack_top - 3 * $way_pitch - $way_height}] $grid]
set south_gap [expr {$stack_bottom - $core_y0}]
if {$south_gap < 3 * $grid || $east_region < 3 * $grid} {
  error [format "floorplan: core %.2f x %.2f um leaves a south gap of %.2f um and an eastern region of %.2f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $south_gap $east_region]
}

# the western column is mirrored so that its pins face east; the eastern column faces west
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$stack_bottom + (3 - $row) * $way_pitch}]
  place_macro -macro_name [[lindex $ways $row] getName] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [[lindex $ways [expr {$row + 4}]] getName] -location [list $east_x $y] -orientation R0 -exact
}

# striping map over the link state table, centred on the way stack, pins west
set stripe_height [height_of $stripe]
set pair_height [expr {$stripe_height + $grid + [height_of $link_state]}]
set pair_bottom [on_grid [expr {($stack_bottom + $stack_top - $pair_height) / 2}] $grid]
set stripe_y [on_grid [expr {$pair_bottom + $pair_height - $stripe_height}] $grid]
place_macro -macro_name [$stripe getName] -location [list $state_x $stripe_y] -orientation R0 -exact
place_macro -macro_name [$link_state getName] -location [list $state_x $pair_bottom] -orientation R0 -exact

# keep-out round every macro, and a half-density strip along its pin edge that keeps
# room for the hold buffers of its inputs
set halo [expr {int(1.08 * $dbu)}]
set pin_strip 3.0
foreach inst [concat $ways [list $stripe $link_state]] {
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo 0
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $pin_strip}] $y1] -max_density 50
  } else {
    create_blockage -region [list [expr {$x0 - $pin_strip}] $y0 $x0 $y1] -max_density 50
  }
}

# clock root: the cells between the clock pins and the three tree roots, found by
# following the clock nets while they have few sinks
set root_cells {}
set nets [list [$block findNet clk_core] [$block findNet scan_clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $root_cells} continue
    lappend root_cells $inst
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getITerms]] <= 4} {
        lappend nets [$output getNet]
      }
    }
  }
}

# keep them in a small region at the south centre, right above the clk_core pin
set centre [on_grid [expr {($core_x0 + $core_x1) / 2}] $site]
set region [odb::dbRegion_create $block clock_root]
odb::dbBox_create $region [expr {int(($centre - 4.32) * $dbu)}] [expr {int($core_y0 * $dbu)}] \
  [expr {int(($centre + 4.32) * $dbu)}] [expr {int(($core_y0 + $grid) * $dbu)}]
foreach inst $root_cells {
  $region addInst $inst
}
puts "floorplan: [llength $root_cells] clock root cells at x $centre um: [lmap inst $root_cells {$inst getName}]"

# A region for the reset synchronizer of clk_cfg at the north end of the compare channel. It holds no
# group, and the placers take no notice of a region without one: the synchronizer goes to the reset
# pins at the south edge, which is where it belongs, since the reset input has 400 ps from its pin
# counted from the tree's arrival (runs/closure-clean.rst). The tree hangs it on a leaf of the
# register port some 130 um away, and the ECO gives its flops a clock buffer of their own
# (flow/eco.tcl). The region is kept so that the placement of the closing runs stays as it was.
set sync_x [on_grid [expr {$west_x + $way_width + $compare_channel / 2}] $site]
set sync_y [on_grid [expr {$stack_top - 20.0}] $grid]
set sync_region [odb::dbRegion_create $block cfg_reset_sync]
odb::dbBox_create $sync_region [expr {int(($sync_x - 4.32) * $dbu)}] [expr {int($sync_y * $dbu)}] \
  [expr {int(($sync_x + 4.32) * $dbu)}] [expr {int(($sync_y + 2 * $grid) * $dbu)}]
set sync_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clocks/u_cfg_sync/* [$inst getName]]} {
    $sync_region addInst $inst
    lappend sync_cells [$inst getName]
  }
}
if {[llength $sync_cells] == 0} {
  error "floorplan: no cells of u_clocks/u_cfg_sync"
}
puts [format "floorplan: %d cells of the clk_cfg reset synchronizer at x %.2f, y %.2f um: %s" \
  [llength $sync_cells] $sync_x $sync_y $sync_cells]
puts [format "floorplan: west band %.2f, compare channel %.2f, state channel %.2f, eastern region %.2f, south gap %.2f um" \
  [expr {$west_x - $core_x0}] [expr {$east_x - $west_x - $way_width}] [expr {$state_x - $east_x - $way_width}] $east_region $south_gap]

source $::env(FLOW_DIR)/pins.tcl
