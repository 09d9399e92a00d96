# routing layers
# Signals use M2 to M7 and clocks M5 and M6, which the clock tree was sized for.
set_routing_layers -signal M2-M7 -clock M5-M6

# layer adjustments
# The macros block M1 to M4, so every net that crosses a macro column from east to west runs on
# M6. With the stock 25% taken off M6 as well, global routing overflowed over the striping map
# and the eastern way column and gave up after 30 rounds. M6 is therefore kept whole. It is about
# a quarter used over the core as a whole, and its straps are taken out as blockages anyway.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.25

# estimates from global routes with the fitted capacitance of M3 and M5 to M7
source $::env(FLOW_DIR)/layer_rc.tcl

# repair at global route
# The stock step repairs setup and hold without a bound on its moves. Here it repairs setup only,
# with the same cap as after the tree, and hold follows one corner and one mode a session
# (hold.tcl). Setup is taken to a margin, and slew and capacitance to a margin below their
# limits, for the scatter of routed capacitance about the estimate that the fit leaves: an
# eighth of the credit block's nets over 20 um came out more than 30% above it
# (runs/closure-rc.rst).
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(GRT_CAP_MARGIN)
if {[info procs repair_timing_unbounded] eq ""} {
  rename repair_timing_helper repair_timing_unbounded
  proc repair_timing_helper {args} {
    repair_timing_unbounded -setup -max_iterations $::env(REPAIR_MAX_ITERATIONS) {*}$args
  }
}
