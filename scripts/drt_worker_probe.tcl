# Probe of DRT-1231, not a stage of the flow; no target runs it. On a copy of one ECO round's route
# input it routes as the first session of flow/eco_route.tcl does (the same detailed_route
# arguments; run it at the thread count of the run it copies, since the order of the router's
# workers follows the thread count), with the router told to write the worker that was running when
# it stopped. A second session with PROBE_STEP=replay runs that worker alone from its files.
#
# Run through the flow's `run` target with a scratch WORK_HOME, never a run's build folder:
#   ECO_IN      the round's route input (5_3_eco_<round>_repaired.odb), copied
#   DUMP_DIR    an empty folder for the router's files
#   PIN         the pin that DRT-1231 names, for the report of its access points
#   DUMP_ITER   the router iteration whose workers are written (the one that stopped)
#   DUMP_BOX    "x1 y1 x2 y2" in database units, around the pin
#   PROBE_STEP  route (default), pins (the report of the pin only) or replay
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set step [expr {[info exists ::env(PROBE_STEP)] ? $::env(PROBE_STEP) : "route"}]
set dump $::env(DUMP_DIR)

if {$step eq "replay"} {
  set workers [glob -nocomplain -type d -directory $dump *]
  if {![llength $workers]} {
    error "drt probe: no worker folder in $dump"
  }
  foreach worker $workers {
    puts "drt probe: replay of [file tail $worker]: [lsort [glob -nocomplain -tails -directory $worker *]]"
    detailed_route_run_worker -dump_dir $dump -worker_dir $worker -drc_rpt $dump/[file tail $worker].drc
  }
  exit
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]

# the pin and its access points as the database holds them before the route
set split [string last / $::env(PIN)]
set inst_name [string range $::env(PIN) 0 [expr {$split - 1}]]
set inst [$block findInst $inst_name]
foreach name [list [string map {\\ {}} $inst_name] [string map {[ \\[ ] \\]} $inst_name]] {
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
}
if {$inst eq "NULL"} {
  error "drt probe: no instance for $::env(PIN)"
}
set iterm [$inst findITerm [string range $::env(PIN) [expr {$split + 1}] end]]
set net [$iterm getNet]
puts "drt probe: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient], net [$net getName], wire [expr {[$net getWire] eq "NULL" ? "none" : "present"}]"
foreach mpin [[$iterm getMTerm] getMPins] {
  foreach box [$mpin getGeometry] {
    puts "drt probe: pin shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] (cell coordinates)"
  }
}
foreach ap [$iterm getPrefAccessPoints] {
  puts "drt probe: preferred access point [[$ap getLayer] getName] at [$ap getPoint] (cell coordinates)"
}
puts "drt probe: instance bounding box [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]"

if {$step eq "pins"} {
  exit
}
file mkdir $dump
# -dump_dir takes effect only with -dump_dr, which writes the workers of one iteration that meet a
# box (in database units) as well as the one running when the router stops
detailed_route_debug -dump_dr -dump_last_worker -dump_dir $dump -iter $::env(DUMP_ITER) -box $::env(DUMP_BOX)
set failed [catch {
  detailed_route -output_drc $dump/route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
} message]
puts "drt probe: route [expr {$failed ? "stopped: $message" : "ended"}]"
puts "drt probe: files in $dump: [lsort [glob -nocomplain -tails -directory $dump *]]"
