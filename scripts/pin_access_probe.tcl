# Probe: the access points that pin access gives the pins of one instance, the cells placed within
# 2 um of it, and the cells in use whose signal pins have shapes on M2 (the lowest routing
# layer). Written for the pin named by DRT-1231 in a route of the ECO stage; its figures are in
# runs/drt-access.rst. Run with openroad on any database of the flow:
#   DB=build/fam/orfs/results/asap7/fam/base/5_3_eco_2_repaired.odb \
#     INST='g_egress?\[5?\].u_egress/g_entry?\[3?\].stored?\[21?\]$_DFF_P_' \
#     openroad -threads 3 -exit -no_init scripts/pin_access_probe.tcl
# INST is a glob on the instance name, whose brackets the database may store escaped.
read_db $::env(DB)
set block [ord::get_db_block]
set matches [lmap inst [$block getInsts] {
  if {![string match $::env(INST) [$inst getName]]} continue
  set inst
}]
if {[llength $matches] != 1} {
  error "pin_access_probe: $::env(INST) matches [llength $matches] instances, not one"
}
set inst [lindex $matches 0]
puts "probe: instance [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
set box [$inst getBBox]
foreach other [$block getInsts] {
  set b [$other getBBox]
  if {[$b yMin] < [$box yMax] + 300 && [$b yMax] > [$box yMin] - 300 &&
      [$b xMax] > [$box xMin] - 2000 && [$b xMin] < [$box xMax] + 2000 && $other ne $inst} {
    puts "probe: near [$other getName] [[$other getMaster] getName] [$other getLocation] [$other getOrient]"
  }
}
set used {}
foreach other [$block getInsts] {
  dict incr used [[$other getMaster] getName]
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![dict exists $used [$master getName]]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend layers [[$geometry getTechLayer] getName]
        }
      }
      if {"M2" in $layers} {
        puts "probe: M2 pin shape [$master getName]/[$mterm getName], [dict get $used [$master getName]] instances"
      }
    }
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access -verbose 1
set missing 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set points [$iterm getPrefAccessPoints]
  set net [$iterm getNet]
  puts "probe: pin [[$iterm getMTerm] getName] net [expr {$net eq "NULL" ? "-" : [$net getName]}], [llength $points] preferred access points"
  foreach point $points {
    puts "probe:   at [$point getPoint] on [[$point getLayer] getName]"
  }
  if {![llength $points]} {
    incr missing
  }
}
puts "probe: $missing signal pins of the instance without a preferred access point"
