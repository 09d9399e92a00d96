# five faults for scripts/check_floorplan.tcl, each of which it must report: a western way turned
# to face west, a NoC pin moved to the north edge, routing allowed up to M8, a die 2.16 um taller
# and 1,700 more flops at the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + int(2.16 * $dbu)}]]

set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set west $inst
  }
}
set before [[$west getBBox] xMin]
$west setPlacementStatus PLACED
$west setOrient R0
lassign [$west getLocation] x y
$west setLocation [expr {$x + $before - [[$west getBBox] xMin]}] $y
$west setPlacementStatus FIRM

set die [$block getDieArea]
set location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]]
place_pin -pin_name noc_req_valid -layer M5 -location $location \
  -pin_size {0.024 0.192} -force_to_die_boundary

set ::env(MAX_ROUTING_LAYER) M8

# 1,700 more flops at the floorplan, as EGRESS_DEPTH 8 would add
set flop [$floorplan_db findMaster DFFHQNx1_ASAP7_75t_R]
for {set i 0} {$i < 1700} {incr i} {
  odb::dbInst_create $floorplan_block $flop added_flop_$i
}
