source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# One corner is loaded in each session. With both, the fast view takes the slow clock-to-output
# of the divided clocks, which hides hold misses at the top.
set corner $::env(ANALYSIS_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The driving cell is left out, because write_timing_model counts it into every arc and the top
# then reads hold better than flat timing does.
set views $::env(VIEWS)
set constraints [open $::env(PROJECT_DIR)/constraints/fam_func.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $::env(OBJECTS_DIR)/fam_func_views.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/fam_func_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/fam_$corner.spef
read_spef $views/fam_$corner.spef

write_timing_model -library_name fam_$corner -cell_name fam $views/fam_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fam.lef
}
