# a fault for the design-rule repair of flow/eco.tcl, in a slow session: on the layout as read, the
# output net of the placement's repair buffer that spans the widest box of pins takes wire
# capacitance, doubled from 20 fF, as a longer wire would give it, until a pin of the net is over
# the slew limit at SS. (A cell resized here, after the estimate of the global routes, stops the
# incremental global route with EST-0104.) The net is kept from repair_design, as if it had stopped
# at RSZ-0074 before the net, and after repair_design the slew of each planted pin is annotated in
# the timer at its limit, as the stopped repair_design left two pins in closure-order, so that the
# timer counts no miss there. The repair must take the planted misses all the same.
set block [ord::get_db_block]
if {$::case_stage eq "routed"} {
  set longest {}
  set longest_length 0
  foreach inst [$block getInsts] {
    if {![string match place* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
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
    error "case: no repair buffer with an output net"
  }
  set ::case_net [[[$longest findITerm Y] getNet] getName]
  puts [format "case: output net %s of %s (%s) spans %.1f um" $::case_net [$longest getName] \
    [[$longest getMaster] getName] [expr {$longest_length / double([$block getDbUnitsPerMicron])}]]
  set base [sta::max_slew_violation_count]
  set load 0
  while {[sta::max_slew_violation_count] == $base && $load < 320} {
    set load [expr {$load ? 2 * $load : 20}]
    set_load $load [get_nets $::case_net]
  }
  puts "case: $load fF set on $::case_net, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
  if {[sta::max_slew_violation_count] == $base} {
    error "case: 320 fF on $::case_net left no slew miss"
  }
  set_dont_touch [get_nets $::case_net]
} elseif {$::case_stage eq "repaired"} {
  unset_dont_touch [get_nets $::case_net]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set hidden 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name limit]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_full_name [get_nets -of_objects $pin]] ne $::case_net} continue
    foreach vertex [$pin vertices] {
      sta::set_annotated_slew $vertex [sta::cmd_scene] max rise_fall [sta::time_ui_sta $limit]
    }
    incr hidden
  }
  if {$hidden == 0} {
    error "case: no planted miss on $::case_net is left after repair_design, so nothing is hidden"
  }
  puts "case: $hidden planted misses on $::case_net annotated at their limit, the timer now counts [sta::max_slew_violation_count] slew misses"
}
