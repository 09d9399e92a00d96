set block [ord::get_db_block]
set db [ord::get_db]

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, M5 has 19, and the tree is sized for M5.
set_wire_rc -clock -layer M5

# clock generation cells
# The divider flop and its buffer take about 90 ps with these cells instead of 125 with those of the
# RTL, and the divided muxes switch about 15 ps sooner. Without that the divided trees can only
# arrive 20 to 60 ps after the core tree if the core tree is padded past its insertion limit.
foreach {cell master} {
  u_link_divider DFFHQNx3_ASAP7_75t_SL
  u_cfg_divider DFFHQNx3_ASAP7_75t_SL
  u_link_buffer BUFx12f_ASAP7_75t_SL
  u_cfg_buffer BUFx12f_ASAP7_75t_SL
  u_link_mux/u_select AO22x2_ASAP7_75t_SL
  u_cfg_mux/u_select AO22x2_ASAP7_75t_SL
} {
  [$block findInst u_clocks/$cell] swapMaster [$db findMaster $master]
}

# The gated branches are the longest in the core tree and set its insertion delay, so the clock
# gates are taken up from ICGx1 to ICGx3 in SLVT, which saves about 15 ps on each branch.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_SL]
  }
}

# root buffers beside the clock muxes
# Buffer removal after synthesis takes out u_core_root, and a clock mux alone is too weak for the
# trunk to the centre of a tree. The clock gates get a root of their own, u_gate_root.
proc add_root {name input_net output_net} {
  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] u_clocks/$name]
  if {$input_net ne "NULL"} {
    [$root findITerm A] connect $input_net
  }
  [$root findITerm Y] connect $output_net
  $root setLocation {*}[[$block findInst u_clocks/u_core_mux/u_select] getLocation]
  $root setPlacementStatus PLACED
  set region [$block findRegion clock_root]
  if {$region ne "NULL"} {
    $region addInst $root
  }
}

foreach {tree mux} {core u_core_mux link u_link_mux cfg u_cfg_mux} {
  set root [$block findInst u_clocks/u_${tree}_root]
  if {$root ne "NULL"} {
    $root swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
    continue
  }
  set mux_output [[$block findInst u_clocks/$mux/u_select] findITerm Y]
  set tree_net [$mux_output getNet]
  set root_net [odb::dbNet_create $block u_clocks/${tree}_root_clock]
  $root_net setSigType CLOCK
  $mux_output disconnect
  $mux_output connect $root_net
  add_root u_${tree}_root $root_net $tree_net
}

# The gate root is fed only after the build. Until then a clock of its own lets the tree builder
# give the gates a tree apart from the registers, which it would otherwise pad by a whole gated
# branch.
set gate_net [odb::dbNet_create $block u_clocks/gate_clock]
$gate_net setSigType CLOCK
add_root u_gate_root NULL $gate_net
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gate_net
  }
}
create_clock -name gate_build -period 1000 [get_pins u_clocks/u_gate_root/Y]

# The tree builder moves the driver of each clock net to the centre of its sinks, so the muxes and
# roots are legalized and then locked for the build to keep them at the clk_core pin.
detailed_placement
foreach cell {u_core_mux/u_select u_link_mux/u_select u_cfg_mux/u_select u_core_root u_link_root u_cfg_root u_gate_root} {
  [$block findInst u_clocks/$cell] setPlacementStatus LOCKED
}

# divider flops and macro clock pins off the tree
# The tree builder balances every sink of a net against the rest, so it delays the divider flops
# by a whole core tree and clocks the SRAMs on a macro tree of their own. Both are taken off here
# and connected again after the build, the dividers at its root and the SRAMs at its leaves.
set clock_pins {}
foreach divider {u_link_divider u_cfg_divider} {
  lappend clock_pins [[$block findInst u_clocks/$divider] findITerm CLK]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_pins [$inst findITerm clk]
  }
}
foreach clock_pin $clock_pins {
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
}
