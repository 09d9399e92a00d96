source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_3_eco.odb

# Plain fillers only, because the decap cells carry M1 shapes that can break spacing to wires
# that are already routed. Each threshold needs its own, since a gap takes the implant of the
# cells beside it.
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_3_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
