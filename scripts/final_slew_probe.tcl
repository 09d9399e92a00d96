# Probe (no target runs it): pins over the slew or capacitance limit on the final layout in mode func, with
# the views' parasitics of one corner, and the slew at the two scan inputs that failed closure-order's
# sign-off. ODB, SPEF and ANALYSIS_CORNER name the database, its SPEF and the corner; run through
# the flow's 'run' target with RUN_SCRIPT set to this file (runs/closure-chain.rst).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(ANALYSIS_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_func.sdc
read_spef -corner $corner $::env(SPEF)
puts "probe $corner: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
report_check_types -max_slew -max_capacitance -violators
foreach p {u_credit/count[171]$_SDFF_PP0_/SI u_credit/landed_destination[26]$_DFF_P_/SI} {
  set pin [get_pins -quiet $p]
  if {$pin eq ""} { puts "probe $corner: $p not found"; continue }
  puts [format "probe %s: %s slew %.1f ps" $corner $p [get_property $pin slew_max]]
}
sta::redirect_string_begin
report_check_types -max_slew
set text [sta::redirect_string_end]
puts $text
