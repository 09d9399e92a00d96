source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# One corner is loaded in each session. With both, the fast view takes the slow clock-to-output
# of the divided clocks, which hides hold misses at the top.
set corner $::env(ANALYSIS_CORNER)
set views $::env(VIEWS)
set objects $::env(OBJECTS_DIR)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The driving cell is left out, because write_timing_model counts it into every arc and the top
# then reads hold better than flat timing does. Each port budget is set to zero on the clock of
# its port, counted from the clk_core edge at the pin at which that clock rises, rather than from
# a register or the output of a divider, so that the model is timed from its pins. The reset
# bound is left out, so that the reset inputs get clocked arcs.
set constraints [open $::env(PROJECT_DIR)/constraints/fam_func.sdc]
set text [read $constraints]
close $constraints
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(set_driving_cell|set_max_delay|source) } $line]} continue
  if {[regexp {^set_(input|output)_delay } $line]} {
    regsub -all {(^| )-?[0-9]+(\.[0-9]+)?(?= )} $line { 0} line
  }
  lappend lines [regsub -all {\[at_mean_arrival (\S+)\]} $line \
    {[list -clock \1 -source_latency_included -network_latency_included]}]
}
set copy [open $objects/fam_func_views.sdc w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $objects/fam_func_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/fam_$corner.spef
read_spef $views/fam_$corner.spef

# OpenSTA credits clock reconvergence to a port path whose budget counts from the clk_core pin,
# against the path of a divided clock that the budget leaves out, so the credit is turned off.
# A port path has no other common clock path to credit.
set sta_crpr_enabled 0

# library, pins and the insertion arcs of clk_core
write_timing_model -library_name fam_$corner -cell_name fam $objects/fam_${corner}_core.lib

# The other arcs of write_timing_model are not usable at the top as they are. It gives the link
# and register ports none, because neither divided clock has a port among its pins. It times
# without the derates, so that the top derates the block's delays as its own, but a setup or hold
# value holds a late path against an early one, which no derate at the top restores. And it gives
# each output the late clock-to-output alone, which the top then also takes for hold. The view
# therefore takes the setup and hold values and the output delays from the block's own slacks.

set core_clock [get_clocks clk_core]
set core_pin [get_property $core_clock sources]
set clock_name [get_full_name $core_pin]
set period [get_property $core_clock period]
set data_inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {![sta::is_clock_src $pin] && [sta::pin_case_logic_value $pin] ni {0 1}} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]

# The top has clk_core alone, with its uncertainty. A register on a divided clock keeps the
# difference to its own.
set uncertainty {}
foreach {line side value clock} [regexp -all -inline -line \
    {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]$} $text] {
  dict set uncertainty $clock $side $value
}
dict for {clock sides} $uncertainty {
  dict for {side value} $sides {
    set_clock_uncertainty -$side [expr {$value - [dict get $uncertainty clk_core $side]}] [get_clocks $clock]
  }
}

# timing groups and capacitance of each pin of a model
proc groups {file} {
  set found {}
  set channel [open $file]
  set pin ""
  set group {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    } elseif {[regexp {^    bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^      capacitance : (\S+);$} $line -> capacitance] && $pin ne ""} {
      dict set ::capacitance $pin $capacitance
    } elseif {$line eq "      timing() \{"} {
      set group [list $line]
    } elseif {[llength $group]} {
      lappend group $line
      if {$line eq "      \}"} {
        dict lappend found $pin $group
        set group {}
      }
    }
  }
  close $channel
  return $found
}
set capacitance {}
set core_groups [groups $objects/fam_${corner}_core.lib]

# The top drives each pin with the driving cell of the constraints into the pin's capacitance as
# one lump, and the figures below are taken from the pins with that drive. Its delay is measured
# last, on port nets without their wires. The early and the late delay differ by the derates, and
# the top's lies between them, so each figure takes the one that errs to the safe side.
proc loads {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  return [lmap pin [get_pins -of_objects [sta::find_net [$net getName]]] {
    expr {[get_property $pin direction] eq "input" ? $pin : [continue]}
  }]
}
set reached [concat [get_ports $clock_name] $data_inputs]
set port_loads {}
foreach port $reached {
  dict set port_loads [get_full_name $port] [loads $port]
}

# arrivals at some pins, by side and edge, from a clock pin or not
proc arrivals {pins side edge clocked} {
  set times {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp {^\S+ \S+ \S+ \S+ \^ } $tag] && [string match "*(clock prop)*" $tag] == $clocked} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [expr {[llength $times] ? [tcl::mathfunc::$side {*}$times] : 0.0}]
}
proc lumped {name side edge} {
  return [dict get $::lumped $name $side,$edge]
}

# the driving cell of the constraints, for the slew at each input
regexp -line {^set_driving_cell (.*) \[all_inputs\]$} $text -> drive
set_driving_cell {*}$drive [all_inputs]
read_spef $views/fam_$corner.spef

# The clock of each port's budget, and the setup and hold slack of each port, rising and falling
proc budget_clock {port} {
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] eq "input"} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set clock ""
    while {$clock eq "" && [$paths has_next]} {
      regexp {^\S+ \S+ \S+ (\S+) } [[$paths next] tag] -> clock
    }
    $paths finish
    return $clock
  }
  set ends [find_timing_paths -to $port -path_delay max]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [[lindex $ends 0] target_clk] name]
}
sta::worst_slack_cmd max
set port_clocks {}
set slacks {}
set slews {}
foreach port [concat $data_inputs $outputs] {
  set name [get_full_name $port]
  dict set port_clocks $name [budget_clock $port]
  foreach side {max min} {
    dict set slacks $name $side [lmap edge {rise fall} {get_property $port slack_${side}_$edge}]
    dict set slews $name $side [lmap edge {rise fall} {get_property $port slew_${side}_$edge}]
  }
}

# Each divided clock gets a twin that also names the clk_core pin and stops there, so that
# write_timing_model gives the link and register ports arcs, related to clk_core. The twin
# reaches the same registers through the divider with the same latency. With three clocks on the
# pin the model has no insertion arcs, which the first model gives. These arcs serve only for the
# shape of the output tables over the load.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set name [get_property $clock name]
  set divisor [expr {round([get_property $clock period] / $period)}]
  create_generated_clock -name ${name}_at_pin -source $core_pin -master_clock $core_clock \
    -divide_by $divisor -add [concat [get_property $clock sources] $core_pin]
  set_sense -type clock -stop_propagation -clocks [get_clocks ${name}_at_pin] $core_pin
  set_propagated_clock [get_clocks ${name}_at_pin]
}
write_timing_model -library_name fam_$corner -cell_name fam $objects/fam_${corner}_ports.lib

# The port nets are read again without their wires, each with the rest of the pin's capacitance
# as a load. A net left out of a second SPEF keeps the parasitics of the first, so each is written
# with its pins joined by a short and nothing else. A set_load counts only once the parasitics are
# read again.
proc without_wires {source target names} {
  set in [open $source]
  set out [open $target w]
  set map {}
  set section ""
  set net ""
  set written 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)} $line -> section]} {
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+) (\S+)} $line -> index name]} {
      dict set map $index $name
    }
    if {[regexp {^\*D_NET (\S+) } $line -> id]} {
      set net [expr {[dict exists $map $id] ? [dict get $map $id] : $id}]
      if {[string map {\\ ""} $net] ni $names} {
        set net ""
      } else {
        puts $out "*D_NET $id 0"
        set nodes {}
        incr written
        continue
      }
    }
    if {$net eq ""} {
      puts $out $line
    } elseif {$section eq "CONN"} {
      puts $out $line
      if {[regexp {^\*[PI] (\S+) } $line -> node]} {
        lappend nodes $node
      }
    } elseif {$section eq "END"} {
      puts $out "*RES"
      set index 0
      foreach node [lrange $nodes 1 end] {
        puts $out "[incr index] [lindex $nodes 0] $node 0.0001"
      }
      puts $out $line
      set net ""
    }
  }
  close $in
  close $out
  return $written
}
set lumped_nets {}
foreach port $reached {
  set name [get_full_name $port]
  set net [sta::find_net [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  lappend lumped_nets [get_full_name $net]
  set pins [sta::capacitance_sta_ui [$net pin_capacitance [sta::cmd_scene] max]]
  set_load [expr {max(0.0, [dict get $capacitance $name] - $pins)}] $port
}
set written [without_wires $views/fam_$corner.spef $objects/fam_${corner}_lumped.spef $lumped_nets]
if {$written != [llength $lumped_nets]} {
  error "views: $written of [llength $lumped_nets] port nets found in $views/fam_$corner.spef"
}
read_spef $objects/fam_${corner}_lumped.spef
sta::worst_slack_cmd max
set lumped {}
foreach port $reached {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      dict set lumped $name $side,$edge [arrivals [dict get $port_loads $name] $side $edge [expr {$name eq $clock_name}]]
    }
  }
}

# The top times a link port over two clk_core periods and a register port over four, from the
# clk_core edge at which the divided clock rises, so every setup figure is taken against the
# period of the port's clock. A hold figure is taken against the same edge.
proc cycle {name} {
  set clock [dict get $::port_clocks $name]
  return [get_property [get_clocks $clock] period]
}
set checks {}
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[dict get $port_clocks $name] eq ""} continue
  lassign [dict get $slacks $name max] rise fall
  if {"INF" ni [list $rise $fall]} {
    dict set checks $name setup [lmap slack [list $rise $fall] edge {rise fall} {
      expr {[cycle $name] - $slack + [lumped $clock_name max rise] - [lumped $name min $edge]}
    }]
  }
  lassign [dict get $slacks $name min] rise fall
  if {"INF" ni [list $rise $fall]} {
    dict set checks $name hold [lmap slack [list $rise $fall] edge {rise fall} {
      expr {-$slack + [lumped $name max $edge] - [lumped $clock_name min rise]}
    }]
  }
}

# The clock-to-output figures come from the same slacks, taken from the clock pin, and keep the
# extra uncertainty of a divided clock. They are divided by the derates, which the top applies to
# the block's delays as to its own.
foreach side {late early} {
  regexp -line "^set_timing_derate -$side -cell_delay -net_delay (\\S+)\$" $text -> derates($side)
}
set delays {}
foreach port $outputs {
  set name [get_full_name $port]
  if {[dict get $port_clocks $name] eq ""} continue
  foreach side {max min} derate [list $derates(late) $derates(early)] {
    set clock [lumped $clock_name [expr {$side eq "max" ? "min" : "max"}] rise]
    foreach edge {rise fall} slack [dict get $slacks $name $side] slew [dict get $slews $name $side] {
      if {$slack eq "INF"} continue
      set arrival [expr {$side eq "max" ? [cycle $name] - $slack : $slack}]
      dict set delays $name $side cell_$edge [expr {($arrival - $clock) / $derate}]
      dict set delays $name $side ${edge}_transition $slew
    }
  }
}

proc values {numbers} {
  return "\"[join [lmap number $numbers {format %.5f $number}] {, }]\""
}

proc check_group {type values} {
  lassign $values rise fall
  return [list "      timing() \{" \
    "        related_pin : \"$::clock_name\";" \
    "        timing_type : ${type}_rising;" \
    "        rise_constraint(scalar) \{" \
    "          values([values $rise]);" \
    "        \}" \
    "        fall_constraint(scalar) \{" \
    "          values([values $fall]);" \
    "        \}" \
    "      \}"]
}

# a table at a load between or beyond its points
proc interpolate {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $load > [lindex $index $point+1]} {incr point} {}
  lassign [lrange $index $point $point+1] x0 x1
  lassign [lrange $values $point $point+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# An output group of write_timing_model with each table moved onto the figure at the load of the
# constraints and the pin's own capacitance, the wire inside the block, which the top counts too.
# OpenSTA keeps only one of two arcs alike, so the early arc is told apart by an SDF condition,
# which timing does not read.
regexp -line {^set_load (\S+) \[all_outputs\]$} $text -> output_load
proc moved_group {pin group figures {condition ""}} {
  set load [expr {$::output_load + [dict get $::capacitance $pin]}]
  set lines {}
  set table ""
  foreach line $group {
    if {$line eq "        timing_type : rising_edge;" && $condition ne ""} {
      lappend lines $line "        sdf_cond : \"$condition\";"
      continue
    } elseif {[regexp {^        (\w+)\(\w+\) \{$} $line -> table]} {
    } elseif {[regexp {^          index_1\("(.*)"\);$} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^          values\("(.*)"\);$} $line -> numbers]} {
      set numbers [split [string map {" " ""} $numbers] ,]
      set offset [expr {[dict get $figures $table] - [interpolate $index $numbers $load]}]
      set line "          values([values [lmap number $numbers {expr {$number + $offset}}]]);"
    }
    lappend lines $line
  }
  return $lines
}

# The view is the second model with the insertion arcs of the first and the figures above. Each
# output has a late and an early arc: the timer takes the later of two parallel arcs for setup
# and the earlier for hold.
set port_groups [groups $objects/fam_${corner}_ports.lib]
set added [dict create $clock_name [dict get $core_groups $clock_name]]
dict for {pin types} $checks {
  dict set added $pin [lmap {type values} $types {check_group $type $values}]
}
dict for {pin sides} $delays {
  if {![dict exists $port_groups $pin] || [llength [dict get $port_groups $pin]] != 1
      || [dict size [dict get $sides max]] != 4 || [dict size [dict get $sides min]] != 4} continue
  set group [lindex [dict get $port_groups $pin] 0]
  dict set added $pin [list [moved_group $pin $group [dict get $sides max]] \
    [moved_group $pin $group [dict get $sides min] early]]
}
set source [open $objects/fam_${corner}_ports.lib]
set view [open $views/fam_$corner.lib w]
set pin ""
set skipping 0
while {[gets $source line] >= 0} {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
  } elseif {$pin ne "" && $line eq "    \}"} {
    if {[dict exists $added $pin]} {
      puts $view [join [concat {*}[dict get $added $pin]] \n]
    }
    set pin ""
  } elseif {$line eq "      timing() \{"} {
    set skipping 1
  }
  if {$skipping} {
    set skipping [expr {$line ne "      \}"}]
    continue
  }
  puts $view $line
}
close $source
close $view

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fam.lef
}
