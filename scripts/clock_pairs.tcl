# Worst setup and hold per clock pair on the placed database (make reports), a diagnostic with
# ideal clocks. The flow's read_liberty.tcl loads the slow and the fast corner in one session,
# which is harmless here because no clock is propagated yet. The figures of the final layout come
# from flow/final_timing.tcl, which loads one corner a session: with both corners loaded, a
# divided clock takes the slow latency up to its divider at the fast corner too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_sdc $::env(PROJECT_DIR)/constraints/fam_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {clk_core clk_link clk_cfg}
set pairs {
  {clk_core clk_core} {clk_core clk_link} {clk_link clk_core} {clk_core clk_cfg} {clk_cfg clk_core}
  {clk_link clk_link} {clk_cfg clk_cfg} {clk_link clk_cfg} {clk_cfg clk_link}
}

foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

# slacks of the paths from one set of startpoints to a clock, sorted, and a description of
# the worst five when the first fails; a path end is freed by the next search, so
# everything is read from it at once
proc search {from to side corner count {internal 1}} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -corner $corner \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set slacks {}
  set worst {}
  set groups {}
  foreach end $ends {
    if {$internal && [is_port [$end pin]]} continue
    set slack [$end slack]
    lappend slacks $slack
    if {$slack >= 0 || $side ne "max"} continue
    if {[llength $worst] < 5} {
      lappend worst [describe $end]
    }
    set group "[unit_of [get_full_name [lindex [data_pins $end] 0]]] > [unit_of [get_full_name [$end pin]]]"
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $slack]
    }
    dict set groups $group [list [expr {[lindex [dict get $groups $group] 0] + 1}] [lindex [dict get $groups $group] 1]]
  }
  if {[dict size $groups]} {
    lappend worst "  failing endpoints by start and end unit"
    dict for {group figures} $groups {
      lappend worst [format "    %-40s %6d  worst %8s" $group [lindex $figures 0] [ps [lindex $figures 1]]]
    }
  }
  return [list $slacks $worst]
}

# the internal search starts at the clock pins of one clock's registers, so a port at
# either end is left to the port rows
proc internal {from to side corner count} {
  return [search [all_registers -clock $from -clock_pins] [get_clocks $to] $side $corner $count]
}

proc worst {slacks} {
  if {![llength $slacks]} {
    return "-"
  }
  return [ps [lindex $slacks 0]]
}

proc failing {slacks} {
  set count 0
  foreach slack $slacks {
    if {$slack < 0} {
      incr count
    }
  }
  return $count
}

proc tns {slacks} {
  set total 0.0
  foreach slack $slacks {
    set total [expr {$total + min(0.0, $slack)}]
  }
  return [ps $total]
}

# data pins of a path, from the launching register's output or the input port to the endpoint
proc data_pins {end} {
  set pins {}
  foreach pin [[$end path] pins] {
    if {[llength $pins] && ![is_port $pin] && [get_property $pin direction] eq "input"} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[info exists ::register($cell)]} break
    }
    lappend pins $pin
  }
  return [lreverse $pins]
}

proc location {pin} {
  if {[is_port $pin]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

proc unit_of {name} {
  set top [lindex [split $name /] 0]
  if {$top eq $name} {
    return fam
  }
  return [regsub -all {\[[0-9]+\]} [string map {\\ {}} $top] {[*]}]
}

# one line per path: cells passed, buffers among them, the longest driver-to-sink hop,
# the largest fanout on the way, and the units in the order passed
proc describe {end} {
  set pins [data_pins $end]
  set cells {}
  set buffers 0
  set hop 0.0
  set fanout 0
  set units {}
  set previous {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![is_port $pin]} {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {$cell_name ni $cells} {
        lappend cells $cell_name
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
          incr buffers
        }
      }
      set unit [unit_of $cell_name]
      if {[lindex $units end] ne $unit} {
        lappend units $unit
      }
    }
    set direction [expr {[is_port $pin] ? ([get_property [get_ports $name] direction] eq "input" ? "output" : "input") : [get_property $pin direction]}]
    if {$direction eq "output"} {
      set previous $pin
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter "direction==input"]])}]
      }
    } elseif {$previous ne ""} {
      lassign [location $previous] x0 y0
      lassign [location $pin] x1 y1
      set hop [expr {max($hop, (abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
      set previous {}
    }
  }
  set start [get_full_name [lindex $pins 0]]
  set depth [expr {[llength $cells] - ([is_port [lindex $pins 0]] ? 0 : 1) - ([is_port [lindex $pins end]] ? 0 : 1)}]
  return [format "%8s  depth %2d  buffers %2d  hop %5.1f um  fanout %3d  %s\n          from %s\n          to   %s" \
    [ps [$end slack]] $depth $buffers $hop $fanout [join $units " > "] $start [get_full_name [$end pin]]]
}

proc row {report detail from to setup hold_slow hold_fast} {
  lassign $setup slacks paths
  puts $report [format "| %-8s | %-8s | %10s | %10s | %8d | %10s | %10s |" $from $to \
    [worst $slacks] [tns $slacks] [failing $slacks] [worst [lindex $hold_slow 0]] [worst [lindex $hold_fast 0]]]
  if {[llength $paths]} {
    puts $detail "$from -> $to, [failing $slacks] failing endpoints"
    puts $detail [join $paths \n]
    puts $detail ""
  }
}

set report [open $::env(REPORTS)/clock_pairs.txt w]
set detail [open $::env(REPORTS)/worst_paths.txt w]
puts $report "Timing after detailed placement, mode func, ideal clocks, placement parasitics, ps"
puts $report ""
puts $report [format "| %-8s | %-8s | %-10s | %-10s | %-8s | %-10s | %-10s |" launch capture "setup slow" "TNS slow" failing "hold slow" "hold fast"]
puts $report "|----------|----------|------------|------------|----------|------------|------------|"
foreach pair $pairs {
  lassign $pair from to
  row $report $detail $from $to [internal $from $to max slow 100000] \
    [internal $from $to min slow 1] [internal $from $to min fast 1]
}

# port budgets: inputs into each clock, each clock out to the outputs
foreach clock $clocks {
  row $report $detail ports $clock \
    [search [all_inputs] [get_clocks $clock] max slow 100000 0] \
    [search [all_inputs] [get_clocks $clock] min slow 1 0] [search [all_inputs] [get_clocks $clock] min fast 1 0]
  row $report $detail $clock ports \
    [search [get_clocks $clock] [all_outputs] max slow 100000 0] \
    [search [get_clocks $clock] [all_outputs] min slow 1 0] [search [get_clocks $clock] [all_outputs] min fast 1 0]
}
close $detail

# whole design at the slow corner
set all_setup [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
puts $report ""
puts $report [format "slow corner: worst setup %s, TNS %s, %d failing endpoints; worst hold %s slow, %s fast" \
  [format %.1f [worst_slack -corner slow -max]] [format %.1f [total_negative_slack -corner slow -max]] \
  [llength $all_setup] [format %.1f [worst_slack -corner slow -min]] [format %.1f [worst_slack -corner fast -min]]]

# cells and area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic 0
set taps 0
set fill 0
set slvt 0
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    incr fill
  } else {
    incr logic
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    dict incr units [unit_of [$inst getName]]
  }
}
puts $report ""
puts $report [format "standard cells %d without taps, %d with %d taps, %d fill; SLVT %.1f%% of cells" \
  $logic [expr {$logic + $taps}] $taps $fill [expr {100.0 * $slvt / $logic}]]
puts $report [format "area: cells %.1f um2, taps %.1f um2, macros %.1f um2, design %.1f um2" \
  $logic_area $tap_area $macro_area [expr {$logic_area + $tap_area + $macro_area}]]
puts $report [format "core %.2f x %.2f um, utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]]
puts $report ""
puts $report "cells per unit"
dict for {unit count} [lsort -stride 2 -index 0 $units] {
  puts $report [format "  %-16s %6d" $unit $count]
}
close $report
puts [exec cat $::env(REPORTS)/clock_pairs.txt]
