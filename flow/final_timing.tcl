source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# one corner and one mode in the session, because with two corners a divided clock takes the slow
# latency up to its divider at the fast corner too
set corner $::env(ANALYSIS_CORNER)
set mode $::env(MODE)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
# The parasitics first, so that the port budgets of the constraints count from the register whose
# clock arrival is nearest the mean on the extracted layout. Read before them, the constraints chose
# the register on unloaded clock nets, up to 9 ps from the mean at FF, and the input ports on
# clk_core read 2.8 ps (func) and 6.4 ps (scan) more hold than in the sign-off (runs/reference-pin.rst).
# The parasitics are read again after the constraints, whose output loads count only from then.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_$mode.sdc
read_spef $::env(SPEF)

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

# Slacks of the paths from some startpoints to some endpoints, worst first. Register rows leave out
# paths that end at a port, which the port rows count. A path end is freed by the next search, so
# the slacks are read at once.
proc search {startpoints endpoints side internal} {
  set slacks {}
  foreach end [find_timing_paths -from $startpoints -to $endpoints -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    if {$internal && [is_port [$end pin]]} continue
    lappend slacks [$end slack]
  }
  return $slacks
}

proc row {out from to startpoints endpoints {internal 1}} {
  set setup [search $startpoints $endpoints max $internal]
  set hold [search $startpoints $endpoints min $internal]
  if {![llength $setup]} {
    puts $out [format "| %-8s | %-8s | %10s | %10s | %8s | %10s |" $from $to - - - -]
    return
  }
  set total 0.0
  set failing 0
  foreach slack $setup {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $out [format "| %-8s | %-8s | %10s | %10s | %8d | %10s |" $from $to \
    [ps [lindex $setup 0]] [ps $total] $failing [ps [lindex $hold 0]]]
}

set clocks {clk_core clk_link clk_cfg}
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "name==clk"]

# register clock pins below a clock mux, through buffers and clock gates
proc tree_sinks {pin} {
  set sinks {}
  set pins [get_pins $pin]
  while {[llength $pins]} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {![string match ICG* [get_property $cell ref_name]] && [get_property $load is_register_clock]} {
        lappend sinks $load
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction==output"]
      if {[$output net] ne "NULL"} {
        lappend pins $output
      }
    }
  }
  return $sinks
}

# In mode scan scan_clk drives all three trees, so the rows name the tree of each register, found
# from its clock mux, and capture is judged at the registers of that tree.
if {$mode eq "scan"} {
  foreach clock $clocks tree {core link cfg} {
    set pins [tree_sinks u_clocks/u_${tree}_mux/u_select/Y]
    if {$clock eq "clk_core"} {
      set pins [concat $pins $macro_clocks]
    }
    dict set launch_pins $clock $pins
    dict set capture_cells $clock [get_cells -of_objects $pins]
  }
  proc launch {clock} {
    return [dict get $::launch_pins $clock]
  }
  proc capture {clock} {
    return [dict get $::capture_cells $clock]
  }
} else {
  proc launch {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
      set pins [concat $pins $::macro_clocks]
    }
    return $pins
  }
  proc capture {clock} {
    return [get_clocks $clock]
  }
}

set out [open $::env(REPORTS)/final_pairs_${mode}_$corner.txt w]
if {$mode eq "scan"} {
  puts $out "Timing of [file tail $::env(ODB)], mode scan (scan_clk at the root of each tree, rows by tree), $corner corner, propagated clocks, extracted parasitics, ps"
} else {
  puts $out "Timing of [file tail $::env(ODB)], mode func, $corner corner, propagated clocks, extracted parasitics, ps"
}
puts $out ""
puts $out [format "| %-8s | %-8s | %-10s | %-10s | %-8s | %-10s |" launch capture setup TNS failing hold]
puts $out "|----------|----------|------------|------------|----------|------------|"
foreach from $clocks {
  foreach to $clocks {
    row $out $from $to [launch $from] [capture $to]
  }
}
foreach clock $clocks {
  row $out ports $clock [all_inputs] [capture $clock] 0
  row $out $clock ports [launch $clock] [all_outputs] 0
}
puts $out ""
puts $out [format "worst setup %.1f, TNS %.1f; worst hold %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $out
puts [exec cat $::env(REPORTS)/final_pairs_${mode}_$corner.txt]
