set block [ord::get_db_block]
set db [ord::get_db]

# flops that generate a clock launch no data and stay out of the chains
set clock_flops {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -startpoints_only -only_cells -flat] {
      lappend clock_flops [get_full_name $cell]
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every other flop becomes the SDFH of its drive, with SE on scan_en; until the chains are
# stitched after global placement, SI takes the flop's own QN so that shift holds its state
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} continue
  if {$name in $clock_flops} continue
  set scan_master [$db findMaster SDFHx$drive$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx$drive$flavour for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$inst findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
puts "scan swap: $swapped flops now SDFH, [llength $clock_flops] clock generation flops kept: $clock_flops"
