source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Each mode is written out as read on the routed layout, with the reference registers that the
# port budgets count from, so that the hand-off constraints need no procedure of the sign-off command.
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS)/fam_slow.spef
write_sdc -no_timestamp $::env(VIEWS)/fam_$::env(MODE).sdc
