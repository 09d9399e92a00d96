source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Probe, not a check: every buffer, inverter and gate of the three clock trees, from the clock mux
# down, with its place, the late rising arrival and slew at its input and output, its fanout and
# the length of its output net, one line each (TREE_OUT), so that two databases can be compared
# cell by cell. Parasitics as in scripts/clock_measure.tcl: SPEF if given, else global routes, else
# the placement estimate. One corner and one mode a session.
set mode $::env(MODE)
set corner $::env(ANALYSIS_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner $corner $::env(SPEF)
  set source spef
} elseif {[grt::have_routes]} {
  source $::env(FLOW_DIR)/layer_rc.tcl
  estimate_parasitics -global_routing
  set source global_routing
} else {
  estimate_parasitics -placement
  set source placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc value {pin property} {
  set v [get_property $pin $property]
  if {![string is double -strict $v] || abs($v) > 1e6} {
    return -1
  }
  return $v
}
# half perimeter of a net's pins (dbWire getLength comes back as a pointer in Tcl)
proc net_length {net} {
  set box {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  if {$box eq {}} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
}

set roots {
  clk_core u_clocks/u_core_mux/u_select
  clk_link u_clocks/u_link_mux/u_select
  clk_cfg u_clocks/u_cfg_mux/u_select
}
set stream [open $::env(TREE_OUT) w]
puts $stream "# $mode $corner, parasitics from $source: tree depth cell master x_um y_um in_arrival in_slew out_arrival out_slew fanout net_um"
foreach {tree root} $roots {
  set queue [list [list [$block findInst $root] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry inst depth
    set in_pin {}
    set out_pin {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set out_pin $iterm
      } elseif {[$iterm isClocked] || $in_pin eq {}} {
        set in_pin $iterm
      }
    }
    if {$out_pin eq {}} continue
    set net [$out_pin getNet]
    if {$net eq "NULL"} continue
    # the clock input: the pin on the tree's path, for a mux or gate the one that the arrival reaches
    set best_in -1
    set best_slew -1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} continue
      set a [value $pin arrival_max_rise]
      if {$a > $best_in} {
        set best_in $a
        set best_slew [value $pin slew_max_rise]
      }
    }
    set opin [get_pins [$inst getName]/[[$out_pin getMTerm] getName]]
    lassign [$inst getLocation] x y
    set sinks 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr sinks
      set load [$iterm getInst]
      set master [$load getMaster]
      if {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master getType] ne "CORE"} continue
      lappend next [list $load [expr {$depth + 1}]]
    }
    puts $stream [format "%s %d %s %s %.2f %.2f %.1f %.1f %.1f %.1f %d %.1f" $tree $depth [$inst getName] \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $best_in $best_slew \
      [value $opin arrival_max_rise] [value $opin slew_max_rise] $sinks [net_length $net]]
    set queue [concat $queue $next]
  }
}
close $stream
puts "clock_tree_probe: wrote $::env(TREE_OUT)"
