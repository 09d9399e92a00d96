# Probe: the register that the constraints' port budgets count from (at_mean_arrival), chosen with
# the constraints read before the parasitics (ORDER=sdc_first, as flow/final_timing.tcl read them
# up to 0ab6d85) or after them (ORDER=spef_first), and the worst hold of the input ports that
# results. One corner and one mode a session. Run from the repository with the flow's environment:
#   PROJECT_DIR=$PWD ODB=... SPEF=... MODE=func|scan ANALYSIS_CORNER=fast ORDER=... \
#     make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=... \
#     run RUN_SCRIPT=$PWD/scripts/reference_pin_probe.tcl
# Its figures are in runs/reference-pin.rst.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(ANALYSIS_CORNER)
set mode $::env(MODE)
if {$::env(ORDER) ni {sdc_first spef_first}} {
  error "reference_pin_probe: ORDER is $::env(ORDER), neither sdc_first nor spef_first"
}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ORDER) eq "spef_first"} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_$mode.sdc
read_spef $::env(SPEF)

if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  error "reference_pin_probe: the constraints chose no reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  lassign [split $key ,] clock label
  # the mean first: it brings the arrivals up to date
  set mean [mean_clock_arrival $clock]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
  puts [format "reference %s %s: arrival %.2f ps, mean %.2f ps, off by %+.2f ps" \
    $clock $label [sta::time_sta_ui $arrival] $mean [expr {[sta::time_sta_ui $arrival] - $mean}]]
}
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -format end
