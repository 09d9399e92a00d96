set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc ports {args} {
  set found {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]]
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# the pins go in order from one end of a span to the other, alternating between the two
# layers of that edge, each on the track nearest its share of the span
proc spread {names edge from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layers [expr {$edge in {west east} ? {M4 M6} : {M5 M7}}]
  set step [expr {($to - $from) / [llength $names]}]
  if {abs($step) < 0.1} {
    error "pins: [llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % 2}]]]
    set tracks [$block findTrackGrid $layer]
    set wanted [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set grid [expr {$edge in {west east} ? [$tracks getGridY] : [$tracks getGridX]}]
    set best [lindex $grid 0]
    foreach track $grid {
      if {abs($track - $wanted) < abs($best - $wanted)} {
        set best $track
      }
    }
    set along [expr {$best / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    switch $edge {
      west {set location [list 0 $along]; set size [list 0.192 $width]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.192 $width]}
      south {set location [list $along 0]; set size [list $width 0.192]}
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.192]}
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west, NoC request and error response at mid-height
set noc [ports noc_req_valid noc_req_ready noc_req_hdr* noc_rsp_valid noc_rsp_ready noc_rsp_data*]
set middle [expr {($core_y0 + $core_y1) / 2}]
spread $noc west [expr {$middle + 20}] [expr {$middle - 20}]

# east, one group per link with link 0 at the north end, and the link phase below them
set top [expr {$core_y1 - 1}]
set link_span [expr {($top - $core_y0 - 4) / 8}]
for {set link 0} {$link < 8} {incr link} {
  set names [ports lnk${link}_valid lnk${link}_ready lnk${link}_hdr* lnk${link}_crd*]
  set start [expr {$top - $link * $link_span}]
  spread $names east $start [expr {$start - $link_span + 0.5}]
}
spread [ports phase_link] east [expr {$core_y0 + 3}] [expr {$core_y0 + 2}]

# north, register port and cfg phase above the compare channel
set west_edge $core_x0
set east_edge $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set cfg [ports cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata* phase_cfg]
spread $cfg north [expr {$west_edge + 1}] [expr {$east_edge - 1}]

# south, clock at the centre with sync and resets west of it and scan east of it
set centre [expr {($core_x0 + $core_x1) / 2}]
spread [ports clk_core] south [expr {$centre - 0.1}] [expr {$centre + 0.1}]
spread [ports div_sync rst_core_n rst_link_n rst_cfg_n] south [expr {$centre - 4}] [expr {$centre - 1}]
spread [ports scan_clk scan_mode scan_en scan_in* scan_out*] south [expr {$centre + 1}] [expr {$centre + 15}]

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place given for [join $unplaced {, }]"
}
