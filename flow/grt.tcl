# global route stage: the settings of route.tcl, and the clock nets routed before the signals

source $::env(FLOW_DIR)/route.tcl

# Clock nets first
# The global router routes every net together and rips up whichever nets cross an overfull routing
# cell. Routed together with the signals on the tree of closure-mend, the clk_link trunk went 40 um
# round the congested strip east of the striping map (170.4 um of route for 129.8 um between its
# pins), and with M7 opened instead a branch of the clock gates' tree went round (runs/closure-mend.rst).
# Routed alone on the same tree, every clock net took its direct route, the trunk 130.5 um
# (runs/closure-order.rst). The first plain global_route of the stage therefore routes the clock
# nets with every signal net cut down to one pin, so that the signals take no room, and then puts
# the signal pins back and routes the signal nets incrementally around the clock routes. An
# incremental route reroutes only nets whose pins changed, so the clock routes stay as they are
# unless a later repair moves one of their pins. Every pin is checked to be back on its net.
if {[info procs global_route_together] eq ""} {
  rename global_route global_route_together
  set ::clocks_routed_first 0
  proc global_route {args} {
    if {$::clocks_routed_first || [lsearch -regexp $args {^-(start|end)_incremental$}] >= 0} {
      return [global_route_together {*}$args]
    }
    set ::clocks_routed_first 1
    set block [ord::get_db_block]
    set pins {}
    set clocks 0
    foreach net [$block getNets] {
      set type [$net getSigType]
      if {$type eq "CLOCK"} { incr clocks; continue }
      if {$type in {POWER GROUND} || [$net isSpecial]} continue
      foreach iterm [lrange [$net getITerms] 1 end] {
        lappend pins $iterm $net
      }
    }
    puts "clocks first: $clocks clock nets routed with [expr {[llength $pins] / 2}] signal pins taken off their nets"
    foreach {iterm net} $pins {
      $iterm disconnect
    }
    global_route_together {*}$args
    global_route_together -start_incremental
    foreach {iterm net} $pins {
      $iterm connect $net
    }
    set astray 0
    foreach {iterm net} $pins {
      if {[$iterm getNet] ne $net} { incr astray }
    }
    if {$astray} {
      error "clocks first: $astray signal pins are not back on their nets"
    }
    puts "clocks first: signal pins back on their nets, signals routed around the clock routes"
    global_route_together -end_incremental {*}$args
  }
}
