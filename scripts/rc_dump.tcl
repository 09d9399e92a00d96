# Per-net wire capacitance of a layout, estimated from its global routes and extracted from its
# detailed routes, with the layer lengths of the global routes, for rc_fit.py. The global-route
# database must hold the same netlist as the routed one (5_1_grt.odb and 5_2_route.spef).
# Estimates use the platform's layer values, so that the fit compares against them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(ODB)
read_sdc $::env(PROJECT_DIR)/constraints/fam_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(UTILS_DIR)/write_net_rc.tcl
estimate_parasitics -global_routing
record_wire_rc grt
read_spef $::env(SPEF)
record_wire_rc rcx
write_rc_csv $::env(CSV)
