# a fault for scripts/clock_trunks.tcl, which it must report: the global route of the clk_link trunk
# gets 60 um more of M6, as if the router had sent it along the south edge and back
set block [ord::get_db_block]
set net [$block findNet link_clock]
if {$net eq "NULL"} {
  error "case: no net link_clock"
}
set layer [[[ord::get_db] getTech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
set guide [lindex [$net getGuides] 0]
set box [$guide getBox]
set rect [odb::Rect]
$rect init [$box xMin] [$box yMin] [expr {[$box xMin] + 60 * $dbu}] [expr {[$box yMin] + [$box dy]}]
odb::dbGuide_create $net $layer $layer $rect 0
puts "case: link_clock has [llength [$net getGuides]] guides, one of them 60 um of M6 more"
