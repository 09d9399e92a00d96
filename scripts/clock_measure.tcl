source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set mode $::env(MODE)
set corner $::env(ANALYSIS_CORNER)
set label "$mode $corner"
set failures 0

# limits in ps and percent
# The specification sets no utilization for this stage, and 65% is a working bound of this script.
set insertion_limit {clk_core 350 clk_link 420 clk_cfg 420}
set skew_limit 80
set crossing_skew_limit 80
# in scan the divider, its buffer and the core mux drop out of the divided trees, and only the skew limit binds
set offset_limit {func {20 60} scan {-80 80}}
set utilization_limit 65
set slvt_limit 32

# one corner in the session, because with two a generated clock mixes their latencies
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)

# a case under tests/cases edits the database or the limits in memory to show that a figure fails
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are estimated on M5, the layer the tree is built for
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
} elseif {[grt::have_routes]} {
  # the layer capacitance that the flow estimates global routes with
  source $::env(FLOW_DIR)/layer_rc.tcl
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc judge {figure value limit {where ""}} {
  lassign $limit low high
  if {$high eq ""} {
    set pass [expr {$value <= $low}]
    set bound "at most $low"
  } else {
    set pass [expr {$value >= $low && $value <= $high}]
    set bound "$low to $high"
  }
  if {!$pass} {
    incr ::failures
  }
  puts [format "%s %s: %-44s %8.1f  limit %-12s %s" [expr {$pass ? "PASS" : "FAIL"}] $::label $figure $value $bound $where]
}

proc fail {message} {
  incr ::failures
  puts "FAIL $::label: $message"
}

# clock trees by their mux, the same in both modes
set roots {
  clk_core u_clocks/u_core_mux/u_select/Y
  clk_link u_clocks/u_link_mux/u_select/Y
  clk_cfg u_clocks/u_cfg_mux/u_select/Y
}

# flops that drive a clock mux generate a clock and launch no data
set clock_flops {}
foreach {tree root} $roots {
  if {$tree eq "clk_core"} continue
  set mux [get_cells -of_objects [get_pins $root]]
  foreach cell [get_fanin -to [get_pins -of_objects $mux -filter "direction==input"] -startpoints_only -only_cells -flat] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]]} {
      lappend clock_flops [get_full_name $cell]
    }
  }
}
if {[llength $clock_flops] != 2} {
  fail "[llength $clock_flops] clock generation flops found ($clock_flops), not 2"
}

# register and macro clock pins below each root, through buffers, inverters and clock gates
set sinks {}
foreach {tree root} $roots {
  dict set sinks $tree {}
  set pins [get_pins $root]
  while {[llength $pins]} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set library_cell [get_lib_cells -of_objects $cell]
      if {[string match ICG* [get_property $library_cell name]]} {
        lappend pins [get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[get_property $load is_register_clock]} {
        if {[get_full_name $cell] ni $clock_flops} {
          dict lappend sinks $tree $load
        }
      } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        # the tree builder leaves the outputs of its dummy loads open
        set output [get_pins -of_objects $cell -filter "direction==output"]
        if {[$output net] ne "NULL"} {
          lappend pins $output
        }
      } else {
        fail "tree of $tree reaches [get_full_name $load], which is no clock pin"
      }
    }
  }
}

# late clock arrival at each sink, with the derates of the constraints
foreach {tree root} $roots {
  if {![llength [dict get $sinks $tree]]} {
    fail "tree of $tree has no registers"
    continue
  }
  set first ""
  set last ""
  foreach pin [dict get $sinks $tree] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [get_full_name $pin] ($arrival)"
      continue
    }
    dict set tree_of $cell $tree
    dict set arrival_of $cell $arrival
    if {$first eq "" || $arrival < [dict get $arrival_of $first]} {
      set first $cell
    }
    if {$last eq "" || $arrival > [dict get $arrival_of $last]} {
      set last $cell
    }
  }
  if {$first eq ""} continue
  set earliest [dict get $arrival_of $first]
  set latest [dict get $arrival_of $last]
  judge "$tree insertion (ps)" $latest [dict get $insertion_limit $tree] $last
  judge "$tree skew over [llength [dict get $sinks $tree]] sinks (ps)" [expr {$latest - $earliest}] $skew_limit \
    "$first to $last"
}

# crossing registers: a divided-tree register and a core-tree register with a data path between them
foreach tree {clk_link clk_cfg} {
  set pairs {}
  set divided {}
  set core {}
  foreach pin [dict get $sinks $tree] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $arrival_of $name]} continue
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    set inputs [get_pins -of_objects $cell -filter "direction==input && is_register_clock==0"]
    set others [concat [get_fanout -from $outputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $inputs -startpoints_only -only_cells -flat]]
    foreach other $others {
      set other_name [get_full_name $other]
      if {[dict exists $tree_of $other_name] && [dict get $tree_of $other_name] eq "clk_core"} {
        dict set pairs "$name $other_name" [expr {[dict get $arrival_of $name] - [dict get $arrival_of $other_name]}]
        dict set divided $name [dict get $arrival_of $name]
        dict set core $other_name [dict get $arrival_of $other_name]
      }
    }
  }
  if {![dict size $pairs]} {
    fail "no crossing registers between clk_core and $tree"
    continue
  }
  set widest ""
  dict for {pair difference} $pairs {
    if {$widest eq "" || abs($difference) > abs([dict get $pairs $widest])} {
      set widest $pair
    }
  }
  set divided_mean [expr {[tcl::mathop::+ {*}[dict values $divided]] / [dict size $divided]}]
  set core_mean [expr {[tcl::mathop::+ {*}[dict values $core]] / [dict size $core]}]
  judge "$tree after clk_core at crossings (ps)" [expr {$divided_mean - $core_mean}] [dict get $offset_limit $mode] \
    "means of [dict size $divided] and [dict size $core] registers"
  judge "clk_core to $tree skew at crossings (ps)" [expr {abs([dict get $pairs $widest])}] $crossing_skew_limit \
    [join $widest " to "]
}

# Mean arrival of each tree for the integration notes, not judged: over the tree's registers,
# without the divider flops and the macros, each at its arrival midway between early and late,
# with the register nearest to that mean.
foreach {tree root} $roots {
  set sum 0.0
  set count 0
  set middle {}
  foreach pin [dict get $sinks $tree] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    dict set middle [get_full_name $cell] [expr {($late + $early) / 2.0}]
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {!$count} continue
  set mean [expr {$sum / $count}]
  set nearest ""
  dict for {name arrival} $middle {
    if {$nearest eq "" || abs($arrival - $mean) < abs([dict get $middle $nearest] - $mean)} {
      set nearest $name
    }
  }
  puts [format "INFO %s: %-46s %8.1f  over %d registers, nearest %s" $label "$tree mean arrival (ps)" $mean \
    $count $nearest]
}

# utilization and threshold mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
judge "utilization of the core (%)" [expr {100.0 * $area / ([$core dx] / double($dbu) * [$core dy] / double($dbu))}] \
  $utilization_limit
judge "SLVT share of $cells cells (%)" [expr {100.0 * $slvt / $cells}] $slvt_limit

if {$failures} {
  puts "FAIL $label: $failures figures fail"
  exit 1
}
puts "PASS $label: every figure within its limit"
