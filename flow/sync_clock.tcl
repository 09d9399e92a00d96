# Clock of the clk_cfg reset synchronizer, for flow/eco.tcl.
# The synchronizer stays by the reset pins, at the foot of the clk_cfg tree: the budget of 400 ps
# from a reset pin counts from the tree's arrival and leaves no room for a wire across the core, and
# moved beside the buffer of its clock leaf (at c2f02e8), its first stage missed it by 55 ps
# (runs/closure-clean.rst). The tree builder hangs its two flops on a leaf whose other registers
# lie at the north end of the compare channel, some 130 um away, which leaves their clock pins at
# 142 ps of slew at SS. A buffer of their own at the end of that wire, driven by the leaf, put them
# behind the whole tree, the long wire and one more buffer: closure-order's final layout read them
# 25 ps past the 420 ps insertion limit of clk_cfg and 108 ps after its earliest register.
# When the synchronizer lies more than 60 um from its leaf's buffer, its flops leave the leaf and
# hang on a chain of buffers of their own, fed from the lowest net of their tree path whose pins
# all stand within 30 um of them: a short net between the buffers at the root of clk_cfg, at the
# foot of the core, below the trunk that runs north to the top of the tree. The first buffer of
# the chain stands by that net's driver, the others beside the flops. The chain grows one buffer at
# a time, with placement estimates of every net, until the flops' clock arrival is within half a
# stage of the midpoint of the earliest and latest arrival of the tree's other registers. At the
# tree stage of closure-chain this took the flops from 405.9 to 360.8 ps at SS, among the other
# registers' 358.1 to 367.6 ps, which moved by -0.8 to +0.4 ps. Fed from the net two levels above
# the leaf instead, the flops' wire loaded that net's buffer and made every other register of
# clk_cfg 8.5 ps later, where the clock measure at global route of closure-order had 2 ps left
# between clk_cfg and clk_core at the crossings.
# hang_cfg_sync returns the placed buffers and the names of the nets that changed, or two empty
# lists where the synchronizer lies near its leaf's buffer (as in a later round, beside the chain).
proc cfg_sync_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
proc cfg_sync_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}
proc cfg_sync_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $pin ($arrival)"
  }
  return $arrival
}
proc hang_cfg_sync {block label} {
  set dbu [$block getDbUnitsPerMicron]
  set sync_flops {}
  foreach inst [$block getInsts] {
    if {[string match u_clocks/u_cfg_sync/* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend sync_flops $inst
    }
  }
  if {[llength $sync_flops] != 2} {
    error "$label: u_clocks/u_cfg_sync has [llength $sync_flops] flops, not 2"
  }
  set leaf [[[lindex $sync_flops 0] findITerm CLK] getNet]
  if {$leaf ne [[[lindex $sync_flops 1] findITerm CLK] getNet]} {
    error "$label: the two flops of u_clocks/u_cfg_sync are on different clock nets"
  }
  set driver [cfg_sync_driver $leaf]
  if {$driver eq {}} {
    error "$label: clock net [$leaf getName] of u_clocks/u_cfg_sync has no cell driver"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $sync_flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / 2}]
  set y [expr {$sum_y / 2}]
  proc cfg_sync_distance {inst x y dbu} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu)}]
  }
  set distance [cfg_sync_distance $driver $x $y $dbu]
  if {$distance <= 60} {
    puts [format "%s: u_clocks/u_cfg_sync lies %.1f um from its clock leaf's buffer %s" $label $distance [$driver getName]]
    return [list {} {}]
  }

  # the lowest net of the tree path whose pins all stand within 30 um of the flops
  set source {}
  set net [cfg_sync_input_net $driver]
  for {set level 0} {$level < 12 && $net ne {}} {incr level} {
    set above [cfg_sync_driver $net]
    if {$above eq {}} break
    set near 1
    foreach iterm [$net getITerms] {
      if {[cfg_sync_distance [$iterm getInst] $x $y $dbu] > 30} {
        set near 0
      }
    }
    if {$near} {
      set source $net
      break
    }
    set net [cfg_sync_input_net $above]
  }
  if {$source eq {}} {
    error "$label: no net of the clk_cfg tree above [$leaf getName] has all its pins within 30 um of u_clocks/u_cfg_sync"
  }

  # the other registers of clk_cfg, without the synchronizer and the divider
  set clock_pins {}
  foreach pin [all_registers -clock clk_cfg -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_clocks/u_cfg_sync/* $name] || [string match u_clocks/u_cfg_divider* $name]} continue
    lappend clock_pins $name
  }
  if {[llength $clock_pins] < 2} {
    error "$label: [llength $clock_pins] other registers on clk_cfg"
  }
  # clock nets estimated on M5, the layer that the tree is built for, as in scripts/clock_measure.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set arrivals [lmap pin $clock_pins {cfg_sync_arrival $pin}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set target [expr {($earliest + $latest) / 2}]
  set probe "[[lindex $sync_flops 1] getName]/CLK"
  set before [cfg_sync_arrival $probe]

  # the tree's own buffer cell, and as the first stage the smallest buffer of its threshold voltage
  # (with the tree's cell first, every other register of clk_cfg came 0.6 to 1.8 ps later at the
  # tree stage with placement estimates; with the smallest, 0.8 ps earlier to 0.4 ps later)
  set master [$driver getMaster]
  regsub {^BUF[^_]*} [$master getName] BUFx2 first_name
  set first_master [[ord::get_db] findMaster $first_name]
  if {$first_master eq "NULL"} {
    error "$label: no cell $first_name for the first stage of the synchronizer's clock chain"
  }
  set buffers {}
  set nets [list [$leaf getName] [$source getName]]
  set feed $source
  set arrival 0
  set step 0
  while {1} {
    set index [llength $buffers]
    if {$index >= 12} {
      error "$label: twelve buffers leave u_clocks/u_cfg_sync at [format %.1f $arrival] ps, short of [format %.1f $target]"
    }
    set cell $master
    if {$index == 0} {
      set cell $first_master
    }
    set buffer [odb::dbInst_create $block $cell cfg_sync_clock_$index]
    set net [odb::dbNet_create $block cfg_sync_clock_net_$index]
    if {$buffer eq "NULL" || $net eq "NULL"} {
      error "$label: cannot create the synchronizer's clock buffer $index"
    }
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $feed
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach inst $sync_flops {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
    if {$index == 0} {
      # the first stands by the source net's driver, so that the chain's wire hangs on the chain
      lassign [[cfg_sync_driver $source] getLocation] first_x first_y
      $buffer setLocation $first_x $first_y
    } else {
      $buffer setLocation $x $y
    }
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend nets [$net getName]
    set feed $net
    estimate_parasitics -placement
    set last $arrival
    set arrival [cfg_sync_arrival $probe]
    if {$index > 0} {
      set step [expr {$arrival - $last}]
    }
    puts [format "%s: u_clocks/u_cfg_sync behind %d buffers from %s: clock arrival %.1f ps" \
      $label [llength $buffers] [$source getName] $arrival]
    if {$index > 0 && $step <= 0} {
      error "$label: a buffer more in the synchronizer's clock chain made it no later"
    }
    if {$index > 0 && $arrival + $step / 2 >= $target} break
    if {$index == 0 && $arrival >= $target} break
  }
  puts [format "%s: u_clocks/u_cfg_sync lies %.1f um from its clock leaf's buffer %s; its flops hang on %d buffers fed from %s, clock arrival %.1f ps (before %.1f), other registers of clk_cfg %.1f to %.1f ps, with placement estimates" \
    $label $distance [$driver getName] [llength $buffers] [$source getName] $arrival $before $earliest $latest]
  return [list $buffers $nets]
}
