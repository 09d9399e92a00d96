source $::env(SCRIPTS_DIR)/util.tcl

# Clock trunks at global route: every clock net with one load whose pins lie more than 20 um apart
# (the wires from the tree roots to the tops of their trees) is judged on the length of its global
# route against the distance between its pins. Such a trunk is a single wire of up to 130 um whose
# delay grows with the square of its length, so a detour moves a whole tree: in closure-sync the
# router sent the clk_link trunk 56 um east along the south edge and back (184.6 um of route for
# 128.0 um), which put clk_link 23 ps later at SS and failed the crossing skew on the final layout.
# The route is read from the guides that global routing leaves in the database: a guide box longer
# than a routing cell is a wire of its length less one cell, and a box of one cell is a via.
# A trunk fails when its route exceeds 1.2 times the distance plus 10 um. The database must hold
# global routes; a database without guides on its clock nets fails.
set limit_ratio 1.2
set limit_extra 10.0
set label "clock trunks"
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set judged 0

# the routing cell: the smaller side of the smallest guide box
set cell 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set side [expr {min([$box dx], [$box dy])}]
    if {$side > 0 && ($cell == 0 || $side < $cell)} {
      set cell $side
    }
  }
}
if {$cell == 0} {
  puts "FAIL $label: no guides on the clock nets; the database holds no global routes"
  exit 1
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points $x $y
  }
  lassign $points x0 y0 x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance <= 20} continue
  set guides [$net getGuides]
  if {![llength $guides]} {
    incr failures
    puts [format "FAIL %s: %-44s no global route" $label [$net getName]]
    continue
  }
  set route 0
  foreach guide $guides {
    set box [$guide getBox]
    set long [expr {max([$box dx], [$box dy])}]
    if {$long > $cell} {
      set route [expr {$route + $long - $cell}]
    }
  }
  set route [expr {$route / double($dbu)}]
  set bound [expr {$limit_ratio * $distance + $limit_extra}]
  set pass [expr {$route <= $bound}]
  if {!$pass} {
    incr failures
  }
  incr judged
  puts [format "%s %s: %-44s route %6.1f um for %6.1f um between its pins, at most %6.1f" \
    [expr {$pass ? "PASS" : "FAIL"}] $label [$net getName] $route $distance $bound]
}
if {!$judged} {
  incr failures
  puts "FAIL $label: no clock net with one load more than 20 um from its driver"
}
puts "$label: $judged trunks judged, $failures failed"
if {$failures} {
  exit 1
}
