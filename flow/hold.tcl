source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Hold is repaired one corner and one mode a session. With both corners loaded, a divided clock
# takes the slow latency up to its divider at the fast corner too, and the repair after the tree
# stalled at -102 ps on paths that read -32.9 ps with the fast corner alone (route-repair).
set corner $::env(ANALYSIS_CORNER)
set mode $::env(MODE)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

# At global route, the parasitics of the global routes are estimated before the constraints are
# read, so that the port budgets count from the register whose clock arrival is nearest the mean
# with the routes' wires; read on unloaded clock nets, the constraints chose a register that was
# 1.7 ps later than the mean of clk_core and 10.0 ps earlier than that of clk_link at FF
# (runs/reference-pin.rst). They are estimated again after the constraints, whose output loads
# count only from the next estimate. After the tree, the estimate of the placement needs the clocks
# to find the clock nets: made before the constraints and again after them, it gave other clock
# arrivals than one estimate after them, so there the constraints are read first.
set routed [grt::have_routes]
if {$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/layer_rc.tcl
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the global routes once they exist, else of the placement with clock wires on M5
if {$routed} {
  source $::env(FLOW_DIR)/layer_rc.tcl
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set stage [expr {$routed ? "global route" : "tree"}]
proc report_slack {step} {
  puts [format "hold %s %s %s, %s: setup %.1f ps, hold %.1f ps, %d hold endpoints below 0" \
    $::mode $::env(ANALYSIS_CORNER) $::stage $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
}
report_slack before

if {$routed} {
  global_route -start_incremental
}

# Slew and capacitance come first. scan_en is held at 0 in mode func, so the placement's repair
# leaves its 7,300 loads on one net until the first scan session buffers it, and its hold at the
# scan enable pins is only known after that.
# At global route, slew, capacitance and setup are repaired to margins and hold to a wider one,
# for the scatter of routed parasitics about the estimate (route.tcl, runs/closure-rc.rst).
if {$routed} {
  set design_margins [list -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)]
  set hold_margin $::env(GRT_HOLD_MARGIN)
  set setup_margin $::env(GRT_SETUP_MARGIN)
} else {
  set design_margins {}
  set hold_margin $::env(HOLD_MARGIN)
  set setup_margin 0
}
repair_design {*}$design_margins -verbose

# The margin allows for the parasitics that change between here and the routed layout.
repair_timing -hold -hold_margin $hold_margin -verbose

# Setup is guarded at the slow corner in mode func, which runs last: hold buffers from the other
# sessions lengthen some setup paths. Slew and capacitance are repaired again after the last buffers.
if {$corner eq "slow" && $mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(REPAIR_MAX_ITERATIONS) -verbose
}
repair_design {*}$design_margins -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
if {$routed} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_${mode}_$corner.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_slack after

write_db $::env(ODB)
