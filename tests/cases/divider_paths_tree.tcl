# a fault for scripts/divider_paths.tcl, which it must report: the data input of a core-tree
# register in the credit unit is moved onto the cfg clock root behind the divider buffer
# The timing search stops at the buffer, where clk_cfg is defined, so only the fanout walk sees this.
set block [ord::get_db_block]
set divided [[[$block findInst u_clocks/u_cfg_buffer] findITerm Y] getNet]
foreach inst [$block getInsts] {
  if {[string match {u_credit/overflow*} [$inst getName]]} {
    set data_pin [$inst findITerm D]
    $data_pin disconnect
    $data_pin connect $divided
    puts "case: [$inst getName] D on [$divided getName]"
    break
  }
}
