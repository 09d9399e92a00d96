set block [ord::get_db_block]

# roots free again, and the build clock of the gates gone
foreach cell {u_core_mux/u_select u_link_mux/u_select u_cfg_mux/u_select u_core_root u_link_root u_cfg_root u_gate_root} {
  [$block findInst u_clocks/$cell] setPlacementStatus PLACED
}
delete_clock [get_clocks gate_build]

# divider flops and the gate root on the core clock mux output, ahead of the tree
set root_net [[[$block findInst u_clocks/u_core_mux/u_select] findITerm Y] getNet]
foreach pin {u_link_divider/CLK u_cfg_divider/CLK u_gate_root/A} {
  lassign [split $pin /] cell name
  [[$block findInst u_clocks/$cell] findITerm $name] connect $root_net
}

# timing view of the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/fam_func.sdc
estimate_parasitics -placement

# register clock pins below a pin, grouped by the buffer output that drives them, through
# buffers and, if asked, clock gates
proc leaves {pin {through_gates 0}} {
  set groups {}
  set pins [get_pins $pin]
  while {[llength $pins]} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set gate [string match ICG* [get_property $cell ref_name]]
      if {$gate && !$through_gates} continue
      if {!$gate && [get_property $load is_register_clock]} {
        dict lappend groups [get_full_name $pin] $load
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction==output"]
      if {[$output net] ne "NULL"} {
        lappend pins $output
      }
    }
  }
  return $groups
}

proc sinks {pin {through_gates 0}} {
  return [concat {*}[dict values [leaves $pin $through_gates]]]
}

proc mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc median {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# one buffer ahead of a net's loads, or of the given pins only
proc pad {net_name {pins {}}} {
  set arguments [list -buffer_cell BUFx12f_ASAP7_75t_SL -buffer_name clock_pad -net_name clock_pad_net]
  if {[llength $pins]} {
    lappend arguments -load_pins $pins
  } else {
    lappend arguments -net $net_name
  }
  insert_buffer {*}$arguments
}

proc net_of {pin} {
  return [get_full_name [get_nets -of_objects [get_pins $pin]]]
}

# crossing registers: a divided-tree register and a core-tree register with a data path between them
set core_sinks [sinks u_clocks/u_core_root/Y]
set gated_sinks [sinks u_clocks/u_gate_root/Y 1]
foreach pin [concat $core_sinks $gated_sinks] {
  set core_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}
foreach tree {link cfg} {
  set divided {}
  set core {}
  foreach pin [sinks u_clocks/u_${tree}_root/Y] {
    set cell [get_cells -of_objects $pin]
    set others [concat \
      [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -only_cells -flat] \
      [get_fanin -to [get_pins -of_objects $cell -filter "direction==input && is_register_clock==0"] -startpoints_only -only_cells -flat]]
    foreach other $others {
      if {[info exists core_pin([get_full_name $other])]} {
        lappend divided $pin
        dict set core [get_full_name $other] $core_pin([get_full_name $other])
      }
    }
  }
  set ::crossing($tree) [list [lsort -unique $divided] [dict values $core]]
}

proc offset {tree} {
  lassign $::crossing($tree) divided core
  return [expr {[mean $divided] - [mean $core]}]
}

proc trim {root wanted} {
  dict for {leaf pins} [leaves u_clocks/$root/Y] {
    if {[mean $pins] < $wanted - 10} {
      pad [net_of $leaf]
    }
  }
  estimate_parasitics -placement
}

# leaf buffers beside their registers
# The tree builder puts a buffer at a branch point of its tree, and the registers of a leaf can lie
# beyond a macro column from that point: in the closure layout one leaf buffer of a hold queue
# entry stood east of the eastern way column and drove its 14 registers 30 um away on the other
# side, which left their clock pins at 64 to 78 ps of slew at TT, against 60 (runs/closure.rst).
# A leaf buffer whose registers' centre lies more than 20 um away moves there, unless that centre
# falls on a macro; the wire from its parent, which drives few loads, takes the distance instead.
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] isBlock] || ![[[$iterm getInst] getMaster] isSequential]} {
      set loads {}
      break
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![llength $loads] || ![string match clkbuf_* [$driver getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($sum_x / [llength $loads])}]
  set y [expr {round($sum_y / [llength $loads])}]
  set box [$driver getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
  if {$distance <= 20} continue
  set on_macro 0
  foreach macro $macro_boxes {
    if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
      set on_macro 1
    }
  }
  if {$on_macro} {
    puts [format "clock leaves: %s stays, its %d registers' centre %.1f um away lies on a macro" \
      [$driver getName] [llength $loads] $distance]
    continue
  }
  $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y - [[$driver getMaster] getHeight] / 2}]
  $driver setPlacementStatus PLACED
  puts [format "clock leaves: %s moved %.1f um to its %d registers" [$driver getName] $distance [llength $loads]]
  incr moved
}
puts "clock leaves: $moved leaf buffers moved"
estimate_parasitics -placement

# balance
# The gated branches are the longest part of the core tree, so the slowest of them sets its target.
# The divided trees are padded to arrive 52 ps after it at the crossing registers, or the target is
# raised when they are later. Each pad is one SLVT buffer of about 17 ps, so a group of registers
# counts as balanced within 8 ps, and a leaf more than 10 ps early gets a pad of its own.
# The offset shrinks by 10 to 18 ps at the fast corner, where the divider and the muxes speed up
# more than the wires of the core tree, and by about 11 ps more once the layout is routed, so
# 52 ps here is what keeps the fast corner at 20 ps or more (route-first).
set offset 52
set gates [get_cells -filter "ref_name=~ICG*"]
set target 0
foreach gate $gates {
  set target [expr {max($target, [mean [sinks [get_full_name [get_pins -of_objects $gate -filter "direction==output"]]]])}]
}
foreach tree {link cfg} {
  set target [expr {max($target, [mean [lindex $::crossing($tree) 0]] - $offset)}]
}
puts [format "clock balance: core target %.1f ps" $target]

for {set count 0} {[median $core_sinks] < $target - 8} {incr count} {
  if {$count == 12} {
    error "clock balance: core tree still early after 12 pads"
  }
  pad [net_of u_clocks/u_core_root/Y]
  estimate_parasitics -placement
}

trim u_core_root $target

set early $gates
for {set count 0} {[llength $early]} {incr count} {
  if {$count == 12} {
    error "clock balance: [llength $early] clock gates still early after 12 pads"
  }
  set padded {}
  foreach gate $early {
    if {[mean [sinks [get_full_name [get_pins -of_objects $gate -filter "direction==output"]]]] < $target - 8} {
      set clock_pin [get_pins -of_objects $gate -filter "name==CLK"]
      pad [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
      lappend padded $gate
    }
  }
  set early $padded
  estimate_parasitics -placement
}

foreach tree {link cfg} {
  trim u_${tree}_root [median [sinks u_clocks/u_${tree}_root/Y]]
  for {set count 0} {[offset $tree] < $offset - 8} {incr count} {
    if {$count == 12} {
      error "clock balance: $tree tree still early after 12 pads"
    }
    pad [net_of u_clocks/u_${tree}_root/Y]
    estimate_parasitics -placement
  }
}

foreach tree {core link cfg} {
  puts [format "clock balance: %s tree at %.1f ps" $tree [median [sinks u_clocks/u_${tree}_root/Y]]]
}
foreach tree {link cfg} {
  puts [format "clock balance: %s tree %.1f ps after the core tree at the crossing registers" $tree [offset $tree]]
}

# In mode scan, scan_clk reaches the divided muxes directly, so the core mux, the divider flop and
# its buffer drop out of the divided trees. That branch is padded to leave them about 15 ps ahead by
# this count, which comes to 25 to 35 ps because the scan input of the core mux is about 10 ps
# slower. Routing moved them 20 ps further ahead (route-first), and the widest crossing pair must
# stay inside 80 ps. At the fast corner the dropped delay shrinks by almost half, so the lead
# shrinks there too.
set dropped [expr {[get_property [get_pins u_clocks/u_link_mux/u_select/B1] arrival_max_rise] - \
  [get_property [get_pins u_clocks/u_core_mux/u_select/B1] arrival_max_rise]}]
set stage [expr {[get_property [get_pins u_clocks/u_link_buffer/Y] arrival_max_rise] - \
  [get_property [get_pins u_clocks/u_link_buffer/A] arrival_max_rise]}]
set scan_loads [get_pins {u_clocks/u_link_mux/u_select/A1 u_clocks/u_cfg_mux/u_select/A1}]
set scan_pads [expr {max(0, round(($dropped - [offset link] - 15) / $stage))}]
for {set count 0} {$count < $scan_pads} {incr count} {
  pad [net_of [lindex $scan_loads 0]] $scan_loads
}
puts [format "clock balance: %.1f ps drop out of the divided trees in mode scan, %d pads of %.1f ps on scan_clk" \
  $dropped $scan_pads $stage]

# macro clock pins
# Each SRAM clock pin loads 25 fF, as much as 40 flops, so it gets a buffer of its own beside the
# pin. The buffer is fed from the core-tree buffer whose arrival, 20 ps ahead of the target, fits
# best, each micron of distance counting as 0.3 ps.
set taps {}
set pins [get_pins u_clocks/u_core_root/Y]
while {[llength $pins]} {
  set pin [lindex $pins 0]
  set pins [lrange $pins 1 end]
  lappend taps $pin [get_property $pin arrival_max_rise]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set output [get_pins -of_objects $cell -filter "direction==output"]
      if {[$output net] ne "NULL"} {
        lappend pins $output
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach macro [get_cells -filter "ref_name=~fakeram*"] {
  set clock_pin [get_pins -of_objects $macro -filter "name==clk"]
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  set best {}
  set best_cost inf
  foreach {tap arrival} $taps {
    lassign [[sta::sta_to_db_pin $tap] getAvgXY] found tap_x tap_y
    set cost [expr {abs($arrival + 20 - $target) + 0.3 * (abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  [sta::sta_to_db_pin $clock_pin] connect [[sta::sta_to_db_pin $best] getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $clock_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_macro -net_name clock_macro_net
  puts [format "clock balance: %s fed from %s" [get_full_name $macro] [get_full_name $best]]
}
estimate_parasitics -placement
foreach macro [get_cells -filter "ref_name=~fakeram*"] {
  puts [format "clock balance: %s at %.1f ps" [get_full_name $macro] \
    [get_property [get_pins -of_objects $macro -filter "name==clk"] arrival_max_rise]]
}

# setup repair on the built tree
# The constraints were read again above so that the port budgets count from the tree's mean arrival.
# Setup repair is capped (see config_cts.mk). Hold is repaired after this step, one corner and one
# mode a session (hold.tcl).
repair_timing_helper -setup -max_iterations $::env(REPAIR_MAX_ITERATIONS)
detailed_placement
check_placement -verbose
global_connect
