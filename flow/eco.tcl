source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Repair of the routed layout, one corner and one mode a session: the slow corner first (setup, hold
# of the input ports, slew and capacitance), then the fast one (hold) on the slow session's database,
# then the fast one in mode scan (hold). No session routes in detail: each leaves the nets that it
# changed without wires and lists them, and eco_route.tcl routes them once for all three
# (runs/closure.rst: a detailed route after each session cost 90 minutes or more).
# Hold is repaired one corner a session. With both
# corners loaded, a divided clock takes the slow latency up to its divider at the fast corner too,
# and the repair after the tree stalled on such a path, which read -102 ps with both corners and
# -32.9 ps with the fast corner alone (route-repair).
# With ECO_STEP=swap, the session only chooses threshold swaps for the setup misses of the slow
# corner and lists them (SWAPS_OUT), and the slow repair session applies that list first
# (SWAPS_IN), before the global router is set up.
# MODE names the constraints: func for the swap and the slow and fast sessions, and scan for a
# second fast session, which repairs the hold of mode scan (every tree from scan_clk) after the
# fast one. Setup is repaired at the slow corner in mode func only; mode scan shifts at 100 MHz.
set corner $::env(ANALYSIS_CORNER)
set mode $::env(MODE)
if {$mode ni {func scan}} {
  error "eco: mode $mode is neither func nor scan"
}
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
if {$mode eq "scan" && ($corner ne "fast" || $step ne "repair")} {
  error "eco: mode scan is repaired for hold at the fast corner only, not in a $step session at $corner"
}
puts "eco $corner: mode $mode, step $step"
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Threshold swaps chosen by the swap session. The L, R and SL flavours of every cell of the library
# have the same pin shapes (the PIN sections of the three LEF files compare equal), so a swapped
# cell in its place keeps its wires, and replace_cell keeps them as long as the global router is not
# set up. Once it is, it drops the wires of every net at a changed cell, swaps included: the second
# round of closure-clean left 160 nets without wires against the 5 that it listed, and the resizer's
# swaps crash in the router's callback when the router has no routes.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set applied_swaps 0
if {$step eq "repair" && [info exists ::env(SWAPS_IN)] && $::env(SWAPS_IN) ne ""} {
  set stream [open $::env(SWAPS_IN)]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco $corner: swapped cell $name is not in the database"
    }
    set before [$inst getMaster]
    replace_cell [sta::find_instance $name] $master
    if {[[$inst getMaster] getName] ne $master} {
      error "eco $corner: $name is still [[$inst getMaster] getName], not $master"
    }
    if {[footprint [$before getName]] ne [footprint $master] || \
        [pin_shapes $before] ne [pin_shapes [$inst getMaster]]} {
      error "eco $corner: $name from [$before getName] to $master is not a threshold swap with the same pins"
    }
    incr applied_swaps
  }
  close $stream
  puts "eco $corner: $applied_swaps threshold swaps of the swap session applied"
}

# nets that an earlier session changed: they have no wires and no extracted parasitics, and the
# extracted file that this session reads leaves them out (spef_without.py)
set touched_before {}
if {$::env(TOUCHED_IN) ne ""} {
  set stream [open $::env(TOUCHED_IN)]
  set touched_before [split [string trim [read $stream]] \n]
  close $stream
}

# The project constraints are read again instead of 5_1_grt.sdc, so that the port budgets count
# from the routed clock arrivals. The extracted parasitics are read first, so that the constraints
# choose the register whose clock arrival is nearest the mean on the routed layout; read before
# them, they chose it on unloaded clock nets, and the ECO read the hold of the input ports on
# clk_core 2.8 to 6.4 ps above the sign-off's at FF (runs/reference-pin.rst). Nets that an earlier
# session changed are not in the file and stay unloaded until their global routes are estimated
# below.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_$mode.sdc
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed database, extracted in a session of their own because extraction
# drops the router's patches from the database that this session writes. The resizer takes the
# parasitics of the nets that it changes from global routes, and routes read back from the routed
# database do not reach every pin (RSZ-0074), so the layout is routed globally again, and the
# extracted parasitics are read over the estimate. Nets that an earlier session changed keep the
# estimate.
# Edits before the repair, in the slow session; the cells that they place are legalized with the
# repair's, and the nets that they change take the estimate of their global routes.
set placed_early {}
set edited_nets {}
set dbu [$block getDbUnitsPerMicron]
proc net_names_of {insts} {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# The clk_cfg reset synchronizer's flops leave their far clock leaf for a chain of their own fed
# from the trunk beside them (flow/sync_clock.tcl).
source $::env(FLOW_DIR)/sync_clock.tcl
if {$corner eq "slow" && $step eq "repair"} {
  lassign [hang_cfg_sync $block "eco $corner"] sync_buffers sync_nets
  lappend placed_early {*}$sync_buffers
  lappend edited_nets {*}$sync_nets

  # An input port that meets logic with no buffer between gets one at its pin: the repairs before
  # routing took the buffer of scan_in[11] out in the run at c2f02e8. Clock inputs are left alone.
  # The buffer is a strong one: the BUFx2 of closure-clean at scan_in[12] drove some 180 um of wire
  # to its farthest scan input and left it at 0.402 ns of slew at SS, against 0.32.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_property $source full_name]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || ![llength [$net getITerms]]} continue
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$buffered} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set before [lmap iterm [$net getITerms] {$iterm getInst}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets [$bterm getName]] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name port_buffer -net_name port_buffer_net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ni $before} {
        lappend placed_early $inst
      }
    }
    lappend edited_nets {*}[net_names_of [lrange $placed_early end end]]
    puts "eco $corner: input [$bterm getName] met logic with no buffer, a buffer now stands at its pin"
  }
}
set edited_nets [lsort -unique $edited_nets]
set relocated $placed_early
set relocated_nets $edited_nets
set spef $::env(SPEF)
if {[llength $relocated_nets]} {
  set names_file $::env(RESULTS_DIR)/5_3_eco_${corner}_relocated.nets
  set stream [open $names_file w]
  puts $stream [join $relocated_nets \n]
  close $stream
  set spef $::env(RESULTS_DIR)/5_3_eco_${corner}_relocated.spef
  puts [exec python3 $::env(FLOW_DIR)/spef_without.py $::env(SPEF) $names_file $spef]
}

source $::env(FLOW_DIR)/route.tcl
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
read_spef -corner $corner $spef

proc report_slack {stage} {
  puts [format "eco %s: %s: setup %.1f hold %.1f ps" $::corner $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Hold endpoints below the hold target, setup misses at the slow corner and design-rule misses
# start a repair, which takes the endpoints to a margin that covers the parasitics of the rerouted
# nets, since they are not extracted in this session. Timing is met before detailed routing, so
# that this stage reroutes few nets.
# The hold target is the margin that the block leaves for a top's flat timing, which can read hold
# inside a block 4 to 6 ps worse than the block timed alone. Closure-swap repaired only endpoints
# below 0 ps, to 5 ps, and left +1.8 ps in mode func and +0.5 ps in mode scan at FF
# (runs/closure-final.rst); the repair margin of 8 ps covers the rerouted nets' drift.
set hold_target 6
set hold_margin 8
set setup_margin 5

# a case under tests/cases can plant a miss in the layout as read here (::case_stage routed) and
# hide what the layout misses from the timer after repair_design (::case_stage repaired)
proc run_case {stage} {
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    set ::case_stage $stage
    uplevel #0 [list source $::env(CASE)]
  }
}
run_case routed
report_slack "routed"
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $hold_target]]
set hold_below_zero [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
set setup_misses 0
if {$corner eq "slow"} {
  set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
}
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "eco $corner: $setup_misses setup and $hold_below_zero hold endpoints below 0 ps, $hold_misses hold endpoints below $hold_target ps, $slew_misses slew and $capacitance_misses capacitance misses"

# Pins over the slew or capacitance limit, from report_check_types; a line that names a miss and
# cannot be read, or a count that differs from the timer's own, stops the session.
proc rule_misses {} {
  set pins {}
  foreach {flag count} [list -max_slew [sta::max_slew_violation_count] \
      -max_capacitance [sta::max_capacitance_violation_count]] {
    sta::redirect_string_begin
    report_check_types $flag -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} continue
      if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
        error "eco $::corner: cannot read the design-rule line '$line'"
      }
      lappend found $pin
    }
    if {[llength [lsort -unique $found]] != $count} {
      error "eco $::corner: report_check_types $flag lists [llength $found] pins, the timer counts $count"
    }
    lappend pins {*}$found
  }
  return [lsort -unique $pins]
}
proc drive_of {master} {
  if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive fast vt]} {
    return {}
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return [list $base $value $fast $vt]
}
# the next stronger cell of the same function and threshold voltage, with the same pins
proc stronger {master} {
  set own [drive_of [$master getName]]
  if {$own eq {}} {
    return {}
  }
  lassign $own base value fast vt
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_of $name]
      if {$other eq {} || [lindex $other 0] ne $base || [lindex $other 3] ne $vt} continue
      set key [list [lindex $other 1] [lindex $other 2]]
      if {[lindex $key 0] < $value || ([lindex $key 0] == $value && [lindex $key 1] <= $fast)} continue
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      if {$best eq {} || [lindex $key 0] < [lindex $best 1] || \
          ([lindex $key 0] == [lindex $best 1] && [lindex $key 1] < [lindex $best 2])} {
        set best [list $name {*}$key]
      }
    }
  }
  return [lindex $best 0]
}

# The pins over a limit on the layout as read, before any repair. Each one is repaired below
# whatever the timer reads after repair_design: in closure-order, repair_design stopped at
# RSZ-0074 in every slow session and left the timer reading two pins at exactly the 320 ps limit,
# 369.1 and 320.5 ps as extracted, with no cell or wire changed, so a count taken after it read no
# miss and the layout failed the sign-off (runs/closure-order.rst).
set rule_before [rule_misses]
puts "eco $corner: [llength $rule_before] pins over a slew or capacitance limit before the repair: [lrange $rule_before 0 9]"

# The swap session: threshold swaps for the setup misses, to a margin of their own, listed for the
# slow repair session. Swaps keep wires, so this margin costs no routing; it covers the drift of the
# rerouted nets, which took the second round of closure-clean from +5.2 ps estimated to -4.0 ps
# routed.
if {$step eq "swap"} {
  if {$corner ne "slow"} {
    error "eco: the swap session runs at the slow corner, not $corner"
  }
  set swap_margin 10
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set near [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $swap_margin]]
  if {$near} {
    repair_timing -setup -sequence vt_swap -setup_margin $swap_margin -max_iterations 600 -verbose
  }
  set stream [open $::env(SWAPS_OUT) w]
  set count 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} continue
    # The swap sequence also sizes a few cells up (3 of 27 changes on the routed layout of
    # closure-clean); those, and any cell it adds, are not listed, and the repair session chooses
    # its own changes for what the swaps leave.
    if {![dict exists $masters $name] || [footprint [dict get $masters $name]] ne [footprint $master]} {
      incr resized
      continue
    }
    puts $stream "$name\t$master"
    incr count
  }
  close $stream
  report_slack "after the threshold swaps and resizes"
  puts "eco swap: $near endpoints below $swap_margin ps, $count threshold swaps listed, $resized sized or added cells not listed"
  exit
}

# The constraints written with the database are those of mode func, which the final stage takes
# over; a scan session leaves the file of the func session before it.
proc write_touched {names} {
  if {$::mode eq "func"} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
  }
  set stream [open $::env(TOUCHED_OUT) w]
  foreach name [lsort -unique $names] {
    puts $stream $name
  }
  close $stream
}
if {$setup_misses + $hold_misses + $slew_misses + $capacitance_misses + [llength $rule_before] + [llength $relocated] == 0} {
  puts "eco $corner: nothing to repair, [llength $touched_before] nets of earlier sessions to route"
  write_db $::env(ECO_OUT)
  write_touched $touched_before
  exit
}

# connections and places before the repair
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set net_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_before [$net getName] [net_pins $net]
}
set inst_before {}
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# The setup misses of the routed layout sit on few paths, so the repair may take more moves than
# the cap of the earlier stages: closing -62 ps over 254 endpoints took some 380.
# Threshold swaps come from the swap session (above). A swap inside the incremental global route
# loses the wires of its nets, which are then routed again (below). Rerouted nets can come out
# longer: one that crosses the striping macro took 7.8 fF more after a resize of one of its loads in
# the run at c2f02e8 (runs/closure-clean.rst).
global_route -start_incremental
if {$setup_misses} {
  repair_timing -setup -setup_margin $setup_margin -max_iterations 600 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# repair_design can still meet a net without a complete route and stop with RSZ-0074. Its
# repairs up to that net stand, and the design rules are counted again below.
if {[catch {repair_design -verbose} message]} {
  puts "eco $corner: repair_design stopped: $message"
}
puts "eco $corner: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses as the timer reads them"
run_case repaired
# The flow annotates no delay or slew, so any annotation in the timer now is one that a stopped
# repair_design left behind; it is removed before the pins are read again.
sta::remove_delay_slew_annotations
puts "eco $corner: with the timer's annotations removed, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

# What repair_design leaves, since it stops at the first net whose route misses a pin, and every
# pin that missed before the repair, are repaired one net at a time: the resizer's repair of that
# net alone; where the resizer left a net that missed before the repair whole, a buffer half way
# between its driver and the pins that missed; and where the timer still reads a miss, the net's
# driver sized up within its function, a step at a time. In closure-sync one pin stayed 28.6 ps
# over the slew limit at SS through the second and third rounds and failed the sign-off. The
# resizer repairs by global-route estimates, and the pins that extraction reads over the limit can
# read well under it there (in closure-order 264.3 ps against 369.1 extracted, with the same wire
# capacitance), so it can see nothing to repair on them; a buffer half way splits the wire whose
# resistance the estimate misses.

# a buffer half way between the net's driver and the centre of the load pins given, driving them
proc split_wire {net pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] driver_x driver_y
    }
  }
  if {$driver eq {}} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [$bterm getName]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$driver eq {}} {
    puts "eco $::corner: net [$net getName] has no driver, its wire is not split"
    return
  }
  set sum_x 0
  set sum_y 0
  set far 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set x [expr {($driver_x + $sum_x / double([llength $pins])) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / double([llength $pins])) / 2.0 / $dbu}]
  if {$far < 20 * $dbu} {
    puts [format "eco %s: net %s reaches its pins over a limit within %.1f um, its wire is not split" \
      $::corner [$net getName] [expr {$far / double($dbu)}]]
    return
  }
  # the driver's threshold voltage, R where a port drives the net
  set vt R
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      regexp {_ASAP7_75t_(L|R|SL)$} [[[$iterm getInst] getMaster] getName] -> vt
    }
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$vt -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name rule_split -net_name rule_split_net
  puts [format "eco %s: net %s split by a BUFx6f_ASAP7_75t_%s at (%.1f, %.1f) um, half way to %d pins up to %.1f um from its driver" \
    $::corner [$net getName] $vt $x $y [llength $pins] [expr {$far / double($dbu)}]]
}
set rule_pins [lsort -unique [concat $rule_before [rule_misses]]]
if {[llength $rule_pins]} {
  array set no_keys {}
  set max_length [rsz::check_max_wire_length [rsz::parse_max_wire_length no_keys] false]
  set nets {}
  foreach name $rule_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }
  foreach name [lsort -unique $nets] {
    set net [get_nets $name]
    set pins_before [net_pins [$block findNet $name]]
    if {[catch {rsz::repair_net_cmd $net $max_length 0 0} message]} {
      puts "eco $corner: the repair of net $name stopped: $message"
    }
    set missed_before {}
    foreach pin $rule_before {
      set object [get_pins -quiet $pin]
      if {$object ne "" && [get_full_name [get_nets -of_objects $object]] eq $name && \
          [get_property $object direction] eq "input"} {
        lappend missed_before $pin
      }
    }
    if {[llength $missed_before] && [net_pins [$block findNet $name]] eq $pins_before} {
      split_wire [$block findNet $name] $missed_before
    }
    for {set step 0} {$step < 4} {incr step} {
      set missed 0
      foreach pin [rule_misses] {
        set pin_net [get_pins -quiet $pin]
        if {$pin_net eq ""} {
          set pin_net [get_ports $pin]
        }
        if {[get_full_name [get_nets -of_objects $pin_net]] eq $name} {
          set missed 1
        }
      }
      if {!$missed} break
      set driver {}
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {}} break
      set master [stronger [$driver getMaster]]
      if {$master eq {}} break
      puts "eco $corner: net $name still misses a design rule, [$driver getName] from [[$driver getMaster] getName] to $master"
      replace_cell [sta::find_instance [$driver getName]] $master
    }
  }
  puts "eco $corner: after the repair of [llength [lsort -unique $nets]] nets, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
report_slack "repaired before routing"

# Unchanged cells are locked while the new and resized ones are legalized, so that nothing
# else moves under the routing.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $inst_before $name] || $inst in $relocated} continue
  if {[lindex [dict get $inst_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set changed $relocated
foreach name $relocated_nets {
  dict set touched $name [$block findNet $name]
}
# A cell whose threshold voltage alone changed, in its place, keeps the wires of its nets when its
# pins have the shapes of the cell that it replaced; otherwise its nets are routed again.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $inst_before $name] && \
      [dict get $inst_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[dict exists $inst_before $name] && $inst ni $relocated} {
    lassign [dict get $inst_before $name] master_before x_before y_before
    if {[footprint $master_before] eq [footprint [[$inst getMaster] getName]] && \
        [list $x_before $y_before] eq [$inst getLocation] && \
        [pin_shapes [[ord::get_db] findMaster $master_before]] eq [pin_shapes [$inst getMaster]]} {
      incr swapped
      continue
    }
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
unroute [dict values $touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$corner.rpt

# The global router also drops the wires of nets that the repair only visited: in the first round
# on the routed layout of closure-clean, 21 nets whose pins and cells were all unchanged lost their
# wires, the root nets of clk_core among them. Such a net keeps its extracted parasitics in the
# next session, since its pins and guides are those of its old wires, and eco_route.tcl routes it
# with the changed nets. A net without wires at a changed cell is routed as a changed net.
set unlisted 0
set visited {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set name [$net getName]
  if {[dict exists $touched $name] || $name in $touched_before} continue
  set unchanged [expr {[dict exists $net_before $name] && [dict get $net_before $name] eq [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $inst_before [$inst getName]] || \
        [dict get $inst_before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set unchanged 0
    }
  }
  if {$unchanged} {
    lappend visited $name
  } else {
    incr unlisted
    dict set touched $name $net
  }
}
puts "eco $corner: $unlisted nets at changed cells without wires beside the listed ones, [llength $visited] unchanged nets without wires: [lrange $visited 0 9]"

# The changed nets carry the resizer's global-route estimates, so this slack is close but not
# exact. The final report extracts the whole layout again.
report_slack "repaired"
puts "eco $corner: $swapped cells swapped in threshold voltage, [llength [lsort -unique $changed]] cells changed, [dict size $touched] nets to route again, [llength [lsort -unique [concat $touched_before [dict keys $touched]]]] with those of earlier sessions"
write_db $::env(ECO_OUT)
write_touched [concat $touched_before [dict keys $touched]]
