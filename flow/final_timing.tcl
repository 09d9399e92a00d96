source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# one corner in the session, because with two a divided clock takes the slow latency up to its
# divider at the fast corner too
set corner $::env(ANALYSIS_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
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
proc launch {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  if {$clock eq "clk_core"} {
    set pins [concat $pins $::macro_clocks]
  }
  return $pins
}
set out [open $::env(REPORTS)/final_pairs_$corner.txt w]
puts $out "Timing of [file tail $::env(ODB)], mode func, $corner corner, propagated clocks, extracted parasitics, ps"
puts $out ""
puts $out [format "| %-8s | %-8s | %-10s | %-10s | %-8s | %-10s |" launch capture setup TNS failing hold]
puts $out "|----------|----------|------------|------------|----------|------------|"
foreach from $clocks {
  foreach to $clocks {
    row $out $from $to [launch $from] [get_clocks $to]
  }
}
foreach clock $clocks {
  row $out ports $clock [all_inputs] [get_clocks $clock] 0
  row $out $clock ports [launch $clock] [all_outputs] 0
}
puts $out ""
puts $out [format "worst setup %.1f, TNS %.1f; worst hold %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $out
puts [exec cat $::env(REPORTS)/final_pairs_$corner.txt]
