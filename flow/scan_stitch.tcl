set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# clock of each scan flop in mode func
set domains {clk_core clk_link clk_cfg}
set domain_of {}
foreach clock $domains {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name $clock
    }
  }
}

# scan flops by domain, with their places (the divider flops have no SDFH and stay out)
set groups {}
foreach domain [concat $domains unclocked] {
  dict set groups $domain {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    dict set domain_of $name unclocked
  }
  set domain [dict get $domain_of $name]
  set box [$inst getBBox]
  dict lappend groups $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each domain is walked in a serpentine over horizontal bands. A band height of sqrt(3 / density)
# makes the mean step along a band about equal to the mean step across it, which keeps the chain short.
proc serpentine {flops row_height} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_min) * ([tcl::mathfunc::max {*}$ys] - $y_min)}]
  set band [expr {max($row_height, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed [lmap flop $flops {
    lassign $flop inst x y
    set index [expr {int(($y - $y_min) / $band)}]
    list $inst $index [expr {$index % 2 ? -$x : $x}]
  }]
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap item $keyed {lindex $item 0}]
}

# domains in a fixed order, core, link, cfg, every other one walked backwards so that each
# starts at the edge of the die where the one before it stopped
set order {}
set backwards 0
dict for {domain flops} $groups {
  set walk [serpentine $flops $row_height]
  lappend order {*}[expr {$backwards ? [lreverse $walk] : $walk}]
  set backwards [expr {!$backwards}]
}

# The second stage of each synchronizer follows its first stage, so the first stage's output
# reaches nothing but its second stage, through both D and SI.
set first_stages {}
foreach inst $order {
  set name [$inst getName]
  if {![string match u_clocks/u_*_sync/first* $name]} continue
  set prefix [file dirname $name]/
  set seconds [lmap other $order {
    if {$other eq $inst || [string first $prefix [$other getName]] != 0} continue
    set other
  }]
  if {[llength $seconds] != 1} {
    error "scan stitch: [llength $seconds] second stages for $name"
  }
  set second [lindex $seconds 0]
  set order [lsearch -all -inline -not -exact $order $second]
  set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
  lappend first_stages $inst
}

# cut into chains balanced to one flop
set total [llength $order]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {$start + $base + ($chain < $longer)}]
  # a cut between the two stages of a synchronizer moves the flop after the pair in front of it
  if {[lindex $order $end-1] in $first_stages && $end + 1 < $total} {
    set moved [lindex $order $end+1]
    set order [linsert [lreplace $order $end+1 $end+1] $end-1 $moved]
  }
  lappend chains [lrange $order $start $end-1]
  set start $end
}

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open [file join $::env(RESULTS_DIR) scan_chains.tsv] w]
puts $listing "chain\tlength\tinversions\tfirst\tlast\tdomains"
set crossings 0
set crossing_chains 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  if {$last in $first_stages} {
    error "scan stitch: chain $chain ends on synchronizer stage [$last getName]"
  }

  # scan_in to the first SI
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }

  # each QN to the next SI
  set path {}
  set position 0
  foreach inst $flops {
    incr position
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $previous
    }
    set domain [dict get $domain_of [$inst getName]]
    if {[lindex $path end] ne $domain} {
      lappend path $domain
    }
  }

  # scan_out from a buffer after the last QN, in place of the RTL's tie cell
  # The buffer sits at the pin, so that the wire from the last flop is the one that repair sees.
  # Placed at the flop, scan_out_buffer_12 drove its wire to the pin at 0.381 ns of slew (route-repair).
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set core [$block getCoreArea]
  set pin_box [$out_port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] [$core yMin]
  $buffer setPlacementStatus PLACED

  set length [llength $flops]
  lappend lengths $length
  incr crossings [expr {[llength $path] - 1}]
  incr crossing_chains [expr {[llength $path] > 1}]
  puts $listing [join [list $chain $length $length [$first getName] [$last getName] [join $path >]] \t]
  puts "scan chain $chain: $length flops, first [$first getName], last [$last getName], domains [join $path { > }]"
}
close $listing

set unclocked [llength [dict get $groups unclocked]]
puts "scan stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  $crossings clock domain crossings in $crossing_chains chains, $unclocked flops with no clock in mode func"

# the new buffers join the supplies with the rest of this step's cells
source [file join [file dirname [info script]] supplies.tcl]
