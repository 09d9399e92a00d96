read_db $::env(ODB)
set block [ord::get_db_block]

proc box {kind name rect} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {[$rect xMin] / double($dbu)}] \
    [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

set out [open $::env(BOXES) w]
puts $out [box die fam [$block getDieArea]]
puts $out [box core fam [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box macro [$master getName] [$inst getBBox]]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set top [lindex [split [$inst getName] /] 0]
  set unit [expr {$top eq [$inst getName] ? "fam" : [regsub -all {\\?\[[0-9]+\\?\]} $top {}]}]
  puts $out [box cell $unit [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $out [box pin [$bterm getName] [$pin getBBox]]
  }
}
close $out
