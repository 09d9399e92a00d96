source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Repair of the routed layout, one corner a session: the slow corner first (setup, hold of the input
# ports, slew and capacitance), then the fast one (hold) on the slow session's database. Neither
# session routes in detail: each leaves the nets that it changed without wires and lists them, and
# eco_route.tcl routes them once for both (runs/closure.rst: a detailed route after each session
# cost 90 minutes or more).
# Hold is repaired one corner a session. With both
# corners loaded, a divided clock takes the slow latency up to its divider at the fast corner too,
# and the repair after the tree stalled on such a path, which read -102 ps with both corners and
# -32.9 ps with the fast corner alone (route-repair).
set corner $::env(ANALYSIS_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# nets that an earlier session changed: they have no wires and no extracted parasitics, and the
# extracted file that this session reads leaves them out (spef_without.py)
set touched_before {}
if {$::env(TOUCHED_IN) ne ""} {
  set stream [open $::env(TOUCHED_IN)]
  set touched_before [split [string trim [read $stream]] \n]
  close $stream
}

# The project constraints are read again instead of 5_1_grt.sdc, so that the port budgets count
# from the routed clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed database, extracted in a session of their own because extraction
# drops the router's patches from the database that this session writes. The resizer takes the
# parasitics of the nets that it changes from global routes, and routes read back from the routed
# database do not reach every pin (RSZ-0074), so the layout is routed globally again, and the
# extracted parasitics are read over the estimate. Nets that an earlier session changed keep the
# estimate.
# The clk_cfg reset synchronizer goes beside the buffer of its clock leaf, in the slow session,
# when it lies more than 60 um from it. The floorplan puts its cells in a region, but the region
# holds no group, so the placer took no notice of it: the synchronizer stood by the reset pins at the
# south edge on a leaf whose other registers lie at the north end of the compare channel, which
# left its clock pins at 143 ps of slew at TT in closure, against 60 (runs/closure-clean.rst). Its
# nets then take the estimate of their new global routes, not the extracted parasitics.
set relocated {}
set relocated_nets {}
if {$corner eq "slow"} {
  set sync_cells [lsort [lmap inst [$block getInsts] {
    expr {[string match u_clocks/u_cfg_sync/* [$inst getName]] ? $inst : [continue]}
  }]]
  set first {}
  foreach inst $sync_cells {
    if {[string match *first* [$inst getName]]} {
      set first $inst
    }
  }
  if {$first eq ""} {
    error "eco $corner: no first stage in u_clocks/u_cfg_sync"
  }
  set leaf [[$first findITerm CLK] getNet]
  set driver {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$first getLocation] first_x first_y
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {(abs($driver_x - $first_x) + abs($driver_y - $first_y)) / double($dbu)}]
  if {$distance > 60} {
    set relocated $sync_cells
    foreach inst $sync_cells {
      $inst setLocation $driver_x $driver_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend relocated_nets [$net getName]
        }
      }
    }
    set relocated_nets [lsort -unique $relocated_nets]
    puts [format "eco %s: %d cells of u_clocks/u_cfg_sync moved %.1f um to %s, %d nets on estimates" \
      $corner [llength $sync_cells] $distance [$driver getName] [llength $relocated_nets]]
  } else {
    puts [format "eco %s: u_clocks/u_cfg_sync stands %.1f um from its clock leaf's buffer" $corner $distance]
  }
}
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

# Hold misses, setup misses at the slow corner and design-rule misses start a repair, which takes
# the endpoints to a margin that covers the parasitics of the rerouted nets, since they are not
# extracted in this session. Timing is met before detailed routing, so that this stage reroutes
# few nets.
set hold_margin 5
set setup_margin 5
report_slack "routed"
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
set setup_misses 0
if {$corner eq "slow"} {
  set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
}
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "eco $corner: $setup_misses setup and $hold_misses hold endpoints below 0 ps, $slew_misses slew and $capacitance_misses capacitance misses"
proc write_touched {names} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
  set stream [open $::env(TOUCHED_OUT) w]
  foreach name [lsort -unique $names] {
    puts $stream $name
  }
  close $stream
}
if {$setup_misses + $hold_misses + $slew_misses + $capacitance_misses + [llength $relocated] == 0} {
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
global_route -start_incremental
# The setup misses of the routed layout sit on few paths, so the repair may take more moves than
# the cap of the earlier stages: closing -62 ps over 254 endpoints took some 380.
if {$setup_misses} {
  repair_timing -setup -setup_margin $setup_margin -max_iterations 600 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# repair_design can still meet a net without a complete route and stop with RSZ-0074. Its
# repairs up to that net stand, and the design rules are counted again below.
if {[catch {repair_design -verbose} message]} {
  puts "eco $corner: repair_design stopped: $message"
}
puts "eco $corner: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $inst_before $name] && \
      [dict get $inst_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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

# The changed nets carry the resizer's global-route estimates, so this slack is close but not
# exact. The final report extracts the whole layout again.
report_slack "repaired"
puts "eco $corner: [llength [lsort -unique $changed]] cells changed, [dict size $touched] nets to route again, [llength [lsort -unique [concat $touched_before [dict keys $touched]]]] with those of earlier sessions"
write_db $::env(ECO_OUT)
write_touched [concat $touched_before [dict keys $touched]]
