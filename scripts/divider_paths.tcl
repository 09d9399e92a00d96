source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set mode $::env(MODE)
set corner $::env(ANALYSIS_CORNER)
set label "$mode $corner"

proc give_up {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# one corner in the session, as for the clock figures
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {[catch {read_liberty -corner $corner $library} message]} {
    give_up "cannot read $library: $message"
  }
}
if {[catch {read_db $::env(ODB)} message]} {
  give_up "cannot read $::env(ODB): $message"
}

# a case under tests/cases edits the database in memory to show that a path is caught
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(PROJECT_DIR)/constraints/fam_$mode.sdc} message]} {
  give_up "cannot read the constraints of $mode: $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef -corner $corner $::env(SPEF)} message]} {
    give_up "cannot read $::env(SPEF): $message"
  }
} else {
  estimate_parasitics -placement
}

# divider flops and the clock mux inputs they feed
set dividers {
  u_clocks/u_link_divider u_clocks/u_link_mux/u_select/B1
  u_clocks/u_cfg_divider u_clocks/u_cfg_mux/u_select/B1
}
set mux_clock_inputs [dict values $dividers]
set failures 0
set found {}
foreach name [dict keys $dividers] {
  set cell [get_cells -quiet $name]
  if {![llength $cell] || ![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]]} {
    puts "FAIL $label: divider flop $name is missing"
    incr failures
    continue
  }
  lappend found $name
}

# Walk the fanout of a divider output. While only buffers, inverters, the clock input of a
# divided clock mux and clock gates lie behind, the walk is on the clock network, and a
# register clock pin there is a clock sink. Any other input, or any other cell on the way,
# makes the rest of the walk a data path, which ends at a register input or an output port.
proc walk {divider} {
  set endpoints {}
  set clock_pins {}
  set queue {}
  foreach output [get_pins -of_objects [get_cells $divider] -filter "direction==output"] {
    lappend queue [list $output clock]
  }
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] driver state
    set queue [lrange $queue 1 end]
    # the tree builder leaves the outputs of its dummy loads open
    set net [$driver net]
    if {$net eq "NULL"} continue
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
      dict set endpoints [get_full_name $port] "output port"
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set load_name [get_full_name $load]
      if {[dict exists $seen "$load_name $state"]} continue
      dict set seen "$load_name $state" 1
      set cell [get_cells -of_objects $load]
      set library_cell [get_lib_cells -of_objects $cell]
      set gate [string match ICG* [get_property $library_cell name]]
      set next $state
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]]} {
        if {$state eq "clock" && [get_property $load is_register_clock]} {
          dict set clock_pins $load_name 1
          if {!$gate} continue
        } elseif {[get_property $load is_register_clock]} {
          dict set endpoints $load_name "clock pin behind logic"
          continue
        } else {
          dict set endpoints $load_name [expr {$gate ? "clock gate input" : "register input"}]
          continue
        }
      } elseif {$state eq "clock"} {
        if {$load_name in $::mux_clock_inputs
            || [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
          dict set clock_pins $load_name 1
        } else {
          set next data
        }
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        lappend queue [list $output $next]
      }
    }
  }
  list $endpoints $clock_pins
}

# Timing paths launched by the dividers, unconstrained ones included. The search stops where
# a generated clock is defined or a case value blocks the mux, and those ends are on the clock
# network. OpenSTA lists unconstrained ends only when it finds no constrained one. Only one
# filtered search is made, because a second one after a -through search crashed this build.
set start [clock milliseconds]
set path_ends {}
if {[llength $found]} {
  set launch_pins [get_pins -of_objects [get_cells $found] -filter "is_register_clock==1"]
  set path_ends [find_timing_paths -from $launch_pins -unconstrained -path_delay min_max \
    -group_path_count 100000 -endpoint_path_count 1]
}
set timing_ends {}
set constrained 0
foreach path_end $path_ends {
  set divider [get_full_name [get_cells -of_objects [[[$path_end path] start_path] pin]]]
  set kind constrained
  if {[$path_end is_unconstrained]} {
    set kind unconstrained
  } else {
    incr constrained
  }
  dict set timing_ends $divider [get_full_name [$path_end pin]] $kind
}
puts [format "%s: %d timing path ends from %d dividers in %.1f s" $label [llength $path_ends] [llength $found] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# verdict per divider
foreach divider $found {
  lassign [walk $divider] endpoints clock_pins
  set sta_ends {}
  if {[dict exists $timing_ends $divider]} {
    set sta_ends [dict get $timing_ends $divider]
  }
  set data $endpoints
  set clock_ends {}
  dict for {end kind} $sta_ends {
    if {[dict exists $data $end]} {
      dict append data $end ", $kind path"
    } elseif {[dict exists $clock_pins $end]} {
      lappend clock_ends $end
    } else {
      dict set data $end "$kind path"
    }
  }

  # a search or a walk that saw nothing of the clock path has not checked anything
  set problems {}
  if {![dict size $sta_ends] && !$constrained} {
    lappend problems "no timing path at all"
  }
  set mux_input [dict get $dividers $divider]
  if {![dict exists $clock_pins $mux_input]} {
    lappend problems "fanout misses $mux_input"
  }

  set names [lsort [dict keys $data]]
  set summary "no timing end on the clock"
  if {[llength $clock_ends]} {
    set summary "timing search stops on the clock at [join $clock_ends {, }]"
  }
  set summary "$summary, walk covers [dict size $clock_pins] clock pins"
  if {[llength $problems]} {
    set summary "$summary, [join $problems {, }]"
  }
  if {![llength $names] && ![llength $problems]} {
    puts "PASS $label: $divider 0 data endpoints ($summary)"
    continue
  }
  incr failures
  set first [lrange $names 0 9]
  set listed ""
  if {[llength $first]} {
    set listed ": [join $first {, }]"
  }
  puts "FAIL $label: $divider [llength $names] data endpoints$listed ($summary)"
  foreach name $first {
    puts "  $name: [dict get $data $name]"
  }
}

if {$failures} {
  exit 1
}
