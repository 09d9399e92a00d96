source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_sdc $::env(PROJECT_DIR)/constraints/fam_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst {from to corner side} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
    -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set report [open $::env(REPORTS)/clock_pairs.txt w]
puts $report "Worst slack per clock pair after detailed placement, ideal clocks, ps"
puts $report ""
puts $report [format "| %-8s | %-8s | %-10s | %-10s | %-10s |" launch capture "setup slow" "hold slow" "hold fast"]
puts $report "|----------|----------|------------|------------|------------|"
foreach pair {
  {clk_core clk_core} {clk_core clk_link} {clk_link clk_core} {clk_core clk_cfg} {clk_cfg clk_core}
  {clk_link clk_link} {clk_cfg clk_cfg} {clk_link clk_cfg} {clk_cfg clk_link}
} {
  lassign $pair from to
  puts $report [format "| %-8s | %-8s | %10s | %10s | %10s |" $from $to \
    [worst $from $to slow max] [worst $from $to slow min] [worst $from $to fast min]]
}

# cells, area and threshold flavours, taps and fill aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt 0
set cell_area 0.0
set all_area 0.0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set all_area [expr {$all_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set unit [lindex [split [$inst getName] /] 0]
  dict incr units [expr {[string match u_* $unit] || [string match g_* $unit] ? [regsub {\[.*} $unit {}] : "fam"}]
}
puts $report ""
puts $report [format "cells %d (taps and macros aside), cell area %.1f um2, SLVT %.1f%% of cells" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $report [format "core %.2f x %.2f um, utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100.0 * $all_area / $core_area}]]
puts $report ""
puts $report "cells per unit"
dict for {unit count} [lsort -stride 2 -index 0 $units] {
  puts $report [format "  %-16s %6d" $unit $count]
}
close $report
puts [exec cat $::env(REPORTS)/clock_pairs.txt]
