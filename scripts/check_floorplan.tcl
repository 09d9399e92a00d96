read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# the floorplan database, after the scan swap and the taps
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]

# a case under tests/cases edits the design or the settings in memory to show that the check fails
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures [uplevel 1 [list subst $message]]
  }
}

# flow settings
expect {$::env(MAX_ROUTING_LAYER) eq "M7"} {signal routing ends on $::env(MAX_ROUTING_LAYER), not M7}
expect {$::env(MIN_ROUTING_LAYER) in {M1 M2}} {signal routing starts on $::env(MIN_ROUTING_LAYER)}

# outline: die 151.20 x 187.92 um, core 2.16 um inside it on every side
set die [$block getDieArea]
set core [$block getCoreArea]
expect {abs([um [$die dx]] - 151.20) < 0.001 && abs([um [$die dy]] - 187.92) < 0.001} \
  {die is [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]] um, not 151.20 x 187.92}
foreach {side value} [list west [um [expr {[$core xMin] - [$die xMin]}]] south [um [expr {[$core yMin] - [$die yMin]}]] \
    east [um [expr {[$die xMax] - [$core xMax]}]] north [um [expr {[$die yMax] - [$core yMax]}]]] {
  expect {abs($value - 2.16) < 0.001} {core margin on the $side side is [format %.3f $value] um, not 2.16}
}
set width [um [$core dx]]
set height [um [$core dy]]

# starting utilization: cells, taps and macros of the floorplan over the core, 53% within one point
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ($width * $height)}]
set utilization_text [format "starting utilization %.2f%% is outside 53 +- 1%%" $utilization]

# a miss listed in signoff/pending with its figure passes as a listed miss, and any other figure fails
set listed ""
set pending [open $::env(PROJECT_DIR)/signoff/pending]
foreach line [split [read $pending] \n] {
  if {[regexp {^check_floorplan:utilization\s+([0-9.]+)%} $line -> figure]} {
    set listed $figure
  }
}
close $pending
set utilization_miss ""
if {abs($utilization - 53.0) > 1.0} {
  if {$listed ne "" && abs($listed - $utilization) < 0.005} {
    set utilization_miss $utilization_text
  } elseif {$listed ne ""} {
    lappend failures "$utilization_text, and signoff/pending lists $listed%"
  } else {
    lappend failures $utilization_text
  }
}

# macros: columns and orientation, halos, and rows kept clear of them
set ways {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend ways $inst
  } else {
    lappend others $inst
  }
}
expect {[llength $ways] == 8 && [llength $others] == 2} {[llength $ways] ways and [llength $others] other macros, not 8 and 2}
set columns {}
foreach inst $ways {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
expect {[dict size $columns] == 2} {ways stand in [dict size $columns] columns, not 2}
set east_x [tcl::mathfunc::max {*}[dict keys $columns]]
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
set middle [expr {[tcl::mathop::+ {*}[lmap inst $ways {centre_x $inst}]] / double([llength $ways])}]
foreach inst $ways {
  set wanted [expr {[centre_x $inst] < $middle ? "MY" : "R0"}]
  expect {[$inst getOrient] eq $wanted} {way [$inst getName] is [$inst getOrient], its column needs $wanted}
}
set table_x [lsort -unique [lmap inst $others {[[$inst getBBox] xMin]}]]
expect {[llength $table_x] == 1} {the striping map and the link state table stand in [llength $table_x] columns, not 1}
foreach inst $others {
  expect {[$inst getOrient] eq "R0"} {[$inst getName] is [$inst getOrient], not R0 with its pins west}
  expect {[[$inst getBBox] xMin] > $east_x} {[$inst getName] is not east of the way columns}
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat $ways $others] {
  expect {[$inst getHalo] ne "NULL"} {macro [$inst getName] has no halo}
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      lappend failures "row [$row getName] reaches into the keep-out of [$inst getName]"
      break
    }
  }
}
expect {[llength [$block getBlockages]] >= [llength [concat $ways $others]]} {[llength [$block getBlockages]] pin-edge blockages for [llength [concat $ways $others]] macros}

# pins: edge and layer per interface
set die [$block getDieArea]
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box yMax] >= [$die yMax]} {return north}
  return inside
}
set sides {noc_* west lnk* east phase_link east cfg_* north phase_cfg north clk_core south div_sync south rst_* south scan_* south}
set link_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
    expect {$layers eq "M7"} {supply pin $name is on [join $layers { and }], not M7}
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend failures "pin $name is not placed"
    continue
  }
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  set edge [edge_of $bterm]
  expect {$edge eq $side} {pin $name is on the $edge edge, not $side}
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set layers [expr {$edge in {west east} ? {M4 M6} : {M5 M7}}]
  expect {$layer in $layers} {pin $name is on $layer, not [join $layers { or }]}
  if {[regexp {^lnk([0-7])_} $name -> link]} {
    dict lappend link_y $link [um [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
  }
}
for {set link 1} {$link < 8} {incr link} {
  set previous [tcl::mathfunc::min {*}[dict get $link_y [expr {$link - 1}]]]
  set this [tcl::mathfunc::max {*}[dict get $link_y $link]]
  expect {$this < $previous} {link $link pins are not south of link [expr {$link - 1}]}
}
set clock [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
expect {abs([$clock xCenter] - $centre) <= 2 * $dbu} {clk_core is [format %.2f [um [expr {[$clock xCenter] - $centre}]]] um from the south centre}

# nothing above M7, the power grid included
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "[$net getName] has a wire on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

if {abs($utilization - 53.0) <= 1.0} {
  puts [format "PASS floorplan: starting utilization %.2f%%" $utilization]
} elseif {$utilization_miss ne ""} {
  puts "MISS floorplan: $utilization_miss, listed in signoff/pending"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL floorplan: $failure"
  }
  exit 1
}
puts [format "PASS floorplan: core %.2f x %.2f um, macros in columns with halos, pins on their edges" $width $height]
