source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Detailed routing of the nets that the repair sessions of eco.tcl changed, once for both corners.
# With no changed nets the routed database passes on unchanged.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set stream [open $::env(TOUCHED_IN)]
set names [lsort -unique [split [string trim [read $stream]] \n]]
close $stream
# nets that lost their wires in the repair sessions without a change of their own (flow/eco.tcl)
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getName] ni $names} {
    incr unrouted
  }
}
if {![llength $names] && !$unrouted} {
  puts "eco route: no nets changed, the routed layout stands"
  write_db $::env(ECO_OUT)
  exit
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: changed net $name is not in the database"
  }
  lappend nets $net
}
puts "eco route: [llength $nets] changed nets and $unrouted unchanged nets without wires to route"

proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed routing can stop with DRT-1231, a pin without an access point, on a net that was not
# changed. That net then loses its wires too and is routed again, a few times at most.
proc pin_net {name} {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
  }
  return [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
}

for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$round == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    write_db [file rootname $::env(ECO_OUT)]_failed.odb
    error $message
  }
  set net [pin_net $pin]
  puts "eco route: no access to $pin, [$net getName] routed again"
  unroute [list $net]
}

# The result must be routed without a violation, or it is not passed on.
set violations [detailed_route_num_drvs]
set routed [design_is_routed]
puts "eco route: $violations routing violations, every net routed: $routed"
if {$violations != 0 || !$routed} {
  write_db [file rootname $::env(ECO_OUT)]_failed.odb
  error "eco route: $violations routing violations left, every net routed: $routed"
}
write_db $::env(ECO_OUT)
