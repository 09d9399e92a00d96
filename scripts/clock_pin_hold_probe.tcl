# Probe: does the worst hold slack at register endpoints inside the block move with the transition
# at the clock pin? Reads a final database and the SPEF of one corner, with the constraints of one
# mode, and times hold with the constraints' driving cell on the clock pin and then with input
# transitions of 0, 20, 40 and 60 ps in its place. Only the figure "internal endpoints" is read:
# the whole-design worst slacks on the same line are printed in the wrong unit (worst_slack already
# gives user units) and are not used. The copy of the constraints is written to a fixed scratch
# folder. Run as in runs/closure-final.rst.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(ANALYSIS_CORNER)
set mode $::env(MODE)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
set f [open $::env(PROJECT_DIR)/constraints/fam_$mode.sdc]; set text [read $f]; close $f
set text [string map {"set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]" "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"} $text]
set o [open /var/cache/fam-scratch/clkslew/$mode.sdc w]; puts $o $text; close $o
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc /var/cache/fam-scratch/clkslew/$mode.sdc
read_spef $::env(SPEF)
set clk [expr {$mode eq "func" ? "clk_core" : "scan_clk"}]
proc internal_hold {} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set p [get_full_name [$end pin]]
    if {[string first / $p] < 0} continue
    set sp [get_full_name [[$end path] pin]]
    set s [sta::time_sta_ui [$end slack]]
    if {$s < $worst} {set worst $s}
  }
  return $worst
}
foreach tr {driving 0 20 40 60} {
  if {$tr eq "driving"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clk]
  } else {
    set_drive 0 [get_ports $clk]
    set_input_transition $tr [get_ports $clk]
  }
  set sl 0
  puts [format "PROBE %s %s clock pin %s: worst hold %.2f ps (internal endpoints %.2f), worst setup %.2f ps" $mode $corner $tr \
    [sta::time_sta_ui [worst_slack -min]] [internal_hold] [sta::time_sta_ui [worst_slack -max]]]
  report_checks -path_delay min -format end -group_path_count 3
}
