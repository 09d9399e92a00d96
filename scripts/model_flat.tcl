source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set corner $::env(ANALYSIS_CORNER)

proc give_up {message} {
  puts "FAIL $::corner: $message"
  exit 1
}

# the final netlist, one corner in the session as for the views
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {[catch {read_liberty -corner $corner $library} message]} {
    give_up "cannot read $library: $message"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {[catch {read_verilog $::env(NETLIST); link_design fam} message]} {
  give_up "cannot link $::env(NETLIST): $message"
}

# The port budgets count from the clk_core edge at the pin at which their clock rises, as they do
# at a top that has clk_core alone, rather than from a register near the mean clock arrival or
# from the output of a divider. The 400 ps bound on the reset wires is left out, so that the reset
# inputs are timed from clk_core as the model times them.
set constraints [open $::env(PROJECT_DIR)/constraints/fam_func.sdc]
set text [read $constraints]
close $constraints
set found 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^set_max_delay .*-from \$resets$} $line]} {
    incr found
    continue
  }
  if {[regexp {^source } $line]} continue
  lappend lines [regsub -all {\[at_mean_arrival (\S+)\]} $line \
    {[list -clock \1 -source_latency_included -network_latency_included]}]
}
if {!$found} {
  give_up "no reset bound found in constraints/fam_func.sdc"
}
set copy [open $::env(CHECK_DIR)/fam_func_flat.sdc w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $::env(CHECK_DIR)/fam_func_flat.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[catch {read_spef $::env(SPEF)} message]} {
  give_up "cannot read $::env(SPEF): $message"
}

# OpenSTA credits clock reconvergence to a port path whose budget counts from the clk_core pin,
# against the path of a divided clock that the budget leaves out, so the credit is turned off, as
# in the views.
set sta_crpr_enabled 0

proc ps {value} {
  if {$value eq "INF" || abs($value) > 1e6} {
    return -
  }
  return [format %.2f $value]
}

# worst setup and hold slack of each port
set table [open $::env(CHECK_DIR)/flat_$corner.tsv.new w]
foreach port [get_ports *] {
  puts $table [join [list port [get_full_name $port] [get_property $port direction] \
    [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]] \t]
}
close $table
file rename -force $::env(CHECK_DIR)/flat_$corner.tsv.new $::env(CHECK_DIR)/flat_$corner.tsv
puts "$corner: flat timing of [llength [get_ports *]] ports in $::env(CHECK_DIR)/flat_$corner.tsv"
