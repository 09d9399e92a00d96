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
# nets listed by an earlier session of the same route, which stopped at a pin of theirs
set stream [open $::env(ACCESS_NETS)]
set access_names [split [string trim [read $stream]] \n]
close $stream
if {[llength $access_names]} {
  puts "eco route: [llength $access_names] nets of pins without access in an earlier session: $access_names"
}
set names [lsort -unique [concat $names $access_names]]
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
unroute [lmap name $access_names {$block findNet $name}]

# Detailed routing can stop with DRT-1231, a pin without an access point, on a net that was not
# changed. That net is then added to the list ACCESS_NETS, and the Makefile runs this script
# again in a new session, which takes the wires off the listed nets too and routes them with the
# changed ones. A second detailed_route in the session that stopped left 91 violations on gated
# clock nets that neither route had listed (closure-margin), so the route is never repeated in
# the same session.
proc pin_net {name} {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
  }
  return [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
}

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    set net [pin_net $pin]
    set stream [open $::env(ACCESS_NETS) a]
    puts $stream [$net getName]
    close $stream
    puts "eco route: no access to $pin, [$net getName] listed to be routed again in a new session"
  }
  error $message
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
