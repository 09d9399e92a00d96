# a fault for scripts/clock_measure.tcl, which it must report: one link output register, which
# captures from the core tree, is clocked from the core mux output ahead of the trees, so that its
# clock arrives about 250 ps before the other registers of clk_core
set block [ord::get_db_block]
set root_net [[[$block findInst u_clocks/u_core_mux/u_select] findITerm Y] getNet]
foreach inst [$block getInsts] {
  if {[string match {*u_egress/link_header*} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
    puts "case: [$inst getName] clocked from [$root_net getName]"
    break
  }
}
