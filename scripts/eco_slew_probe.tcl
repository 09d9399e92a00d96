# Probe (no target runs it): the slew at the two scan inputs that failed the sign-off of closure-order,
# read on the extracted layout, after the ECO's global route and estimate, with the extraction read
# over the estimate, and after repair_design. ODB and SPEF name the final database and its slow SPEF;
# run through the flow's 'run' target with RUN_SCRIPT set to this file (runs/closure-order.rst).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
define_corners slow
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/fam_func.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set pins {u_credit/count[171]$_SDFF_PP0_/SI u_credit/landed_destination[26]$_DFF_P_/SI}
proc show {stage} {
  foreach p $::pins {
    set pin [get_pins $p]
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_net -digits 2 [get_full_name $net]
    set text [sta::redirect_string_end]
    set wire ?
    regexp {Wire capacitance:\s*(\S+)} $text -> wire
    puts [format "probe %s: %s slew %s, net %s wire cap %s" $stage $p \
      [get_property $pin slew_max] [get_full_name $net] $wire]
  }
  puts "probe $stage: [sta::max_slew_violation_count] slew misses"
}
show extracted
source $::env(PROJECT_DIR)/flow/route.tcl
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
show "global route estimate"
read_spef -corner slow $::env(SPEF)
show "extraction over the estimate"
global_route -start_incremental
catch {repair_design -verbose} message
puts "probe: repair_design: $message"
show "after repair_design"
