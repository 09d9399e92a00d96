# a fault for scripts/divider_paths.tcl, which it must report: the data input of a core-tree
# register in the ingress unit is moved onto the output net of the link divider flop
set block [ord::get_db_block]
set divided [[[$block findInst u_clocks/u_link_divider] findITerm QN] getNet]
foreach inst [$block getInsts] {
  if {[string match {u_ingress/ready_seen*} [$inst getName]]} {
    set data_pin [$inst findITerm D]
    $data_pin disconnect
    $data_pin connect $divided
    puts "case: [$inst getName] D on [$divided getName]"
    break
  }
}
