source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Each mode is written out as read on the routed layout, with the reference registers that the
# port budgets count from, so that the hand-off constraints need no procedure of the sign-off
# command. One corner is loaded, so the reference registers are those nearest the mean clock
# arrival at the slow corner.
set mode $::env(MODE)
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The driving cell is left out, because the top drives each pin with its own cells.
set constraints [open $::env(PROJECT_DIR)/constraints/fam_$mode.sdc]
set text [read $constraints]
close $constraints
set copy [open $::env(OBJECTS_DIR)/fam_${mode}_views.sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
close $copy

# the parasitics first, so that the reference registers are chosen on the extracted layout
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS)/fam_slow.spef
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/fam_${mode}_views.sdc
write_sdc -no_timestamp $::env(VIEWS)/fam_$mode.sdc
