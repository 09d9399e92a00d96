# a fault for the design-rule repair of flow/eco.tcl, planted after repair_design in a slow session:
# the buffer whose output net spans the widest box of pins among the placement's repair buffers is
# sized down to BUFx2 of its threshold voltage, which must leave at least one pin over the slew limit
# at SS that the repair then takes away
if {$::case_stage ne "repaired"} return
set block [ord::get_db_block]
set longest {}
set longest_length 0
foreach inst [$block getInsts] {
  if {![string match place* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length > $longest_length} {
    set longest $inst
    set longest_length $length
  }
}
if {$longest eq {}} {
  error "case: no repair buffer with a routed output net"
}
regsub {^BUF[^_]*} [[$longest getMaster] getName] BUFx2 weak
puts [format "case: %s from %s to %s, output net over %.1f um" [$longest getName] \
  [[$longest getMaster] getName] $weak [expr {$longest_length / double([$block getDbUnitsPerMicron])}]]
replace_cell [sta::find_instance [$longest getName]] $weak
puts "case: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
if {[sta::max_slew_violation_count] == 0} {
  error "case: the weaker buffer left no slew miss"
}
