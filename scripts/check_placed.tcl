source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing show up as "not found" warnings while the SDC is read
set unmatched 0
rename ::sta::sta_warn ::sta::sta_warn_uncounted
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    incr ::unmatched
  }
  ::sta::sta_warn_uncounted $id $message
}
read_sdc $::env(PROJECT_DIR)/constraints/fam_$::env(MODE).sdc
if {$unmatched} {
  lappend failures "$unmatched constraint objects match nothing"
}

# unconstrained endpoints and the rest of check_setup
if {![check_setup -verbose]} {
  lappend failures "check_setup is not clean"
}

# macros placed, inside the core, on the site and row grid, clear of each other
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the site and row grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and each supply net one connected grid down to the cells
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
# cells are on rows only after detailed placement, so a globally placed database has its grid
# checked alone, and its cells by the pin check above
set grid_only [expr {[info exists ::env(GLOBAL)] && $::env(GLOBAL)}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$grid_only ? "-floorplanning" : ""}]} connected]} {
    lappend failures "supply net $net: $connected"
  } elseif {!$connected} {
    lappend failures "supply net $net has unconnected shapes or cells"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $::env(MODE): $failure"
  }
  exit 1
}
puts "PASS $::env(MODE): constraints match, endpoints constrained, [llength $macros] macros legal, supplies connected"
