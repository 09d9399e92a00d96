source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set mode $::env(MODE)
set corner $::env(ANALYSIS_CORNER)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
set ::clock_tree_built [expr {[info exists ::env(BUILT)] && $::env(BUILT)}]
read_sdc $::env(PROJECT_DIR)/constraints/fam_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the library setup and hold values at one input of each macro kind, with the derates applied
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  set macro [lindex [get_cells -filter "ref_name==$master"] 0]
  set pin [get_pins -of_objects $macro -filter "name==ce_in"]
  puts "macro checks: $mode $corner [get_full_name $pin]"
  report_checks -path_delay max -to $pin -format full -digits 2
  report_checks -path_delay min -to $pin -format full -digits 2
}
