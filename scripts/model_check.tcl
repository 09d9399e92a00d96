source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set corner $::env(ANALYSIS_CORNER)
set check_dir $::env(CHECK_DIR)
set liberty $::env(LIBERTY)
set lef $::env(VIEWS)/fam.lef

# The top drives each pin into the model's capacitance with a delay that lies between the early
# and the late figure of the views, so the model may read a port worse than flat timing by the
# spread of the derates over that delay, and never better. Slacks are compared to 0.01 ps.
set tolerance 10.0
set rounding 0.01

set failures 0
proc fail {message} {
  puts "FAIL $::corner: $message"
  incr ::failures
}
proc give_up {message} {
  puts "FAIL $::corner: $message"
  exit 1
}

# a case under tests/cases writes faulty copies of the views and points the check at them
set table_file $check_dir/ports_$corner.tsv
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
  set table_file $check_dir/ports_${corner}_case.tsv
}

# ports of the final netlist, a bus by its bits
set netlist [open $::env(NETLIST)]
set declarations {}
set port_bits {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction range high low name]} {
    lappend declarations [list $direction $range $name]
    if {$range eq ""} {
      dict set port_bits $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set port_bits "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $declarations]} {
    break
  }
}
close $netlist
if {![llength $declarations]} {
  give_up "no port declared in $::env(NETLIST)"
}

# LEF abstract: each pin on the edge and layers of its interface, the supplies on M7
set pin_sides {noc_* west lnk* east phase_link east cfg_* north phase_cfg north
  clk_core south div_sync south rst_* south scan_* south}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
if {[catch {open $lef} channel]} {
  give_up "no LEF abstract: $channel"
}
set pins {}
set pin ""
set layer ""
set width ""
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {lassign $words - width - height}
    PIN {set pin [lindex $words 1]; dict set pins $pin {use SIGNAL shapes {}}}
    USE {if {$pin ne ""} {dict set pins $pin use [lindex $words 1]}}
    LAYER {set layer [lindex $words 1]}
    RECT {
      if {$pin ne ""} {
        dict with pins $pin {lappend shapes [list $layer {*}[lrange $words 1 4]]}
      }
    }
    END {if {[lindex $words 1] eq $pin} {set pin ""}}
  }
}
close $channel
if {$width eq "" || ![dict size $pins]} {
  give_up "no size or no pin in $lef"
}
proc edge_of {shape} {
  lassign $shape layer x0 y0 x1 y1
  if {$x0 <= 0} {return west}
  if {$x1 >= $::width} {return east}
  if {$y0 <= 0} {return south}
  if {$y1 >= $::height} {return north}
  return inside
}
dict for {name pin} $pins {
  set shapes [dict get $pin shapes]
  if {![llength $shapes]} {
    fail "pin $name has no shape in the LEF abstract"
    continue
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {[dict get $pin use] in {POWER GROUND}} {
    if {$layers ne "M7"} {
      fail "supply pin $name is on [join $layers { and }], not M7"
    }
    continue
  }
  if {![dict exists $port_bits $name]} {
    fail "pin $name of the LEF abstract is no port of the final netlist"
    continue
  }
  set side ""
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  foreach edge [lsort -unique [lmap shape $shapes {edge_of $shape}]] {
    if {$edge ne $side} {
      fail "pin $name is on the $edge edge, not $side"
    }
  }
  foreach layer $layers {
    if {$layer ni [dict get $edge_layers $side]} {
      fail "pin $name is on $layer, not [join [dict get $edge_layers $side] { or }]"
    }
  }
}
dict for {name direction} $port_bits {
  if {![dict exists $pins $name]} {
    fail "port $name has no pin in the LEF abstract"
  }
}

# flat figures of the final netlist
set flat {}
if {[catch {open $check_dir/flat_$corner.tsv} channel]} {
  give_up "no flat timing: $channel"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "port" || [llength $fields] != 5} {
    give_up "unread line in flat_$corner.tsv: $line"
  }
  dict set flat [lindex $fields 1] [lrange $fields 2 end]
}
close $channel

# arcs of the model, by pin
proc model_arcs {file} {
  set arcs {}
  set channel [open $file]
  set pin ""
  set related ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      dict set arcs $pin {}
    } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      dict lappend arcs $pin [list $related $type]
      set related ""
    }
  }
  close $channel
  return $arcs
}
if {[catch {model_arcs $liberty} arcs]} {
  give_up "cannot read $liberty: $arcs"
}

# Budgets of the func constraints. They are read in an interpreter of their own, in which the
# commands that set them are recorded and every other command does nothing.
proc record {command args} {
  lappend ::recorded [list $command {*}$args]
  return ""
}
set recorded {}
set reader [interp create -safe]
$reader eval {proc unknown {args} {return ""}}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_case_analysis
    set_timing_derate set_driving_cell set_load set_input_delay set_output_delay set_false_path} {
  interp alias $reader $command {} record $command
}
foreach command {get_ports get_clocks get_pins} {
  interp alias $reader $command {} concat
}
interp alias $reader all_inputs {} concat *
interp alias $reader all_outputs {} concat *
interp alias $reader at_mean_arrival {} list -clock
set constraints [open $::env(PROJECT_DIR)/constraints/fam_func.sdc]
$reader eval [read $constraints]
close $constraints
interp delete $reader

proc option {arguments name {default ""}} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} {
    return $default
  }
  return [lindex $arguments $index+1]
}

set periods {}
set setup_uncertainty {}
set hold_uncertainty {}
set constant {}
set budgets {}
foreach entry $recorded {
  set arguments [lrange $entry 1 end]
  switch [lindex $entry 0] {
    create_clock {
      set core_clock [option $arguments -name]
      dict set periods $core_clock [option $arguments -period]
      set core_ports [lindex $arguments end]
    }
    create_generated_clock {
      dict set periods [option $arguments -name] [expr {[dict get $periods [option $arguments -master_clock]]
        * [option $arguments -divide_by 1]}]
    }
    set_clock_uncertainty {
      set clock [lindex $arguments end]
      if {"-setup" in $arguments} {dict set setup_uncertainty $clock [option $arguments -setup]}
      if {"-hold" in $arguments} {dict set hold_uncertainty $clock [option $arguments -hold]}
    }
    set_case_analysis {
      dict set constant [lindex $arguments end] [lindex $arguments 0]
    }
    set_input_delay - set_output_delay {
      set value [lindex $arguments end-1]
      set sides {max min}
      if {"-max" in $arguments} {
        set sides max
      } elseif {"-min" in $arguments} {
        set sides min
      }
      foreach side $sides {
        lappend budgets [list [lindex $entry 0] [option $arguments -clock] $side $value [lindex $arguments end]]
      }
    }
  }
}
if {![llength $budgets]} {
  give_up "no port budget found in constraints/fam_func.sdc"
}

# a top with one copy of the block, its ports named as the block's
set names [lmap declaration $declarations {lindex $declaration 2}]
set top [open $check_dir/fam_top.v w]
puts $top "module fam_top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $top "  $direction $range $name;"
}
puts $top "  fam u_fam ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
if {[catch {read_liberty -corner $corner $liberty} message]} {
  give_up "cannot read $liberty: $message"
}
# the kit's cells have no LEF here, and are needed for their timing alone
suppress_message ORD 2056
read_lef $::env(TECH_LEF)
if {[catch {read_lef $lef} message]} {
  give_up "cannot read $lef: $message"
}
read_verilog $check_dir/fam_top.v
link_design fam_top

# The top has clk_core alone, with the budgets of the constraints on it, the driving cell and the
# load of the constraints, and the variation. The link ports are timed over two clk_core periods
# and the register ports over four.
create_clock -name $core_clock -period [dict get $periods $core_clock] [get_ports $core_ports]
set_clock_uncertainty -setup [dict get $setup_uncertainty $core_clock] [get_clocks $core_clock]
set_clock_uncertainty -hold [dict get $hold_uncertainty $core_clock] [get_clocks $core_clock]
set_propagated_clock [get_clocks $core_clock]
dict for {ports value} $constant {
  set_case_analysis $value [get_ports $ports]
}
foreach entry $recorded {
  lassign $entry command
  set arguments [lrange $entry 1 end]
  switch $command {
    set_timing_derate {
      if {[llength [lindex $arguments end]] == 1 && [string is double [lindex $arguments end]]} {
        set_timing_derate {*}$arguments
      }
    }
    set_driving_cell {
      set_driving_cell {*}[lrange $arguments 0 end-1] [all_inputs]
    }
    set_load {
      set_load [lindex $arguments 0] [all_outputs]
    }
    set_false_path {
      set_false_path {*}[lrange $arguments 0 end-1] [get_ports [lindex $arguments end]]
    }
  }
}

set port_clocks {}
set multicycle {}
foreach budget $budgets {
  lassign $budget command clock side value patterns
  set ports [get_ports $patterns]
  $command -clock $core_clock -$side $value $ports -add_delay
  foreach port $ports {
    dict set port_clocks [get_full_name $port] $clock
  }
  set cycles [expr {round([dict get $periods $clock] / [dict get $periods $core_clock])}]
  if {$cycles > 1} {
    dict set multicycle "$cycles [expr {$command eq "set_input_delay" ? "-from" : "-to"}]" $patterns 1
  }
}
dict for {key patterns} $multicycle {
  lassign $key cycles path
  set ports [get_ports [concat {*}[dict keys $patterns]]]
  set_multicycle_path -setup $cycles $path $ports
  set_multicycle_path -hold [expr {$cycles - 1}] $path $ports
}

proc ps {value} {
  if {$value eq "INF" || abs($value) > 1e6} {
    return -
  }
  return [format %.2f $value]
}

# the insertion of clk_core, for the top's tree
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {![dict exists $arcs $core_ports] || $type ni [lmap arc [dict get $arcs $core_ports] {lindex $arc 1}]} {
    fail "$core_ports has no $type arc"
  }
}

# port by port
set constant_ports [lmap port [get_ports [dict keys $constant]] {get_full_name $port}]
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $core_ports || $name in $constant_ports} continue
  if {![dict exists $flat $name]} {
    fail "$name has no flat timing"
    continue
  }
  if {![dict exists $port_clocks $name]} {
    fail "$name has no budget in constraints/fam_func.sdc"
    continue
  }
  lassign [dict get $flat $name] direction flat_setup flat_hold
  set model_setup [ps [get_property $port slack_max]]
  set model_hold [ps [get_property $port slack_min]]
  set types {}
  if {[dict exists $arcs $name]} {
    set types [lmap arc [dict get $arcs $name] {
      lassign $arc related type
      if {$related ne $core_ports} {
        fail "$name has a $type arc related to $related"
      }
      set type
    }]
  }
  if {$direction eq "input"} {
    set wanted {setup_rising setup}
    if {$flat_hold ne "-"} {
      lappend wanted hold_rising hold
    }
  } else {
    set wanted {rising_edge clock-to-output}
  }
  set missing 0
  foreach {type label} $wanted {
    if {$type ni $types} {
      fail "$name has no $label arc"
      set missing 1
    }
  }
  if {$missing} continue
  foreach side {setup hold} model [list $model_setup $model_hold] measured [list $flat_setup $flat_hold] {
    if {$model eq "-" && $measured eq "-"} continue
    if {$model eq "-" || $measured eq "-"} {
      fail "$name $side slack is $model in the model and $measured in flat timing"
      continue
    }
    set difference [expr {$model - $measured}]
    if {$difference > $rounding} {
      fail [format "%s %s slack is %.2f ps in the model and %.2f ps in flat timing, %.2f ps better" \
        $name $side $model $measured $difference]
    } elseif {$difference < -$tolerance} {
      fail [format "%s %s slack is %.2f ps in the model and %.2f ps in flat timing, %.2f ps worse" \
        $name $side $model $measured [expr {-$difference}]]
    }
  }
  lappend rows [list $name $direction [dict get $port_clocks $name] $model_setup $flat_setup $model_hold $flat_hold]
}

# every port in a file, each bus in the log
set table [open $table_file w]
puts $table [join {port direction clock setup_model setup_flat hold_model hold_flat} \t]
set groups {}
foreach row [lsort -dictionary -index 0 $rows] {
  puts $table [join $row \t]
  regsub {\[\d+\]$} [lindex $row 0] {[*]} group
  dict lappend groups $group $row
}
close $table

proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values -]
  if {![llength $numbers]} {
    return -
  }
  return [format %.1f [tcl::mathfunc::min {*}$numbers]]
}
proc spread {models measured} {
  set differences {}
  foreach model $models value $measured {
    if {$model ne "-" && $value ne "-"} {
      lappend differences [expr {$model - $value}]
    }
  }
  if {![llength $differences]} {
    return -
  }
  return [format "%.2f to %.2f" [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
puts [format "\n%s: worst slack of each port group, ps, model against flat (difference is model less flat)" $corner]
puts [format "%-16s %5s %-8s  %8s %8s %15s  %8s %8s %15s" group ports clock setup flat difference hold flat difference]
dict for {group members} $groups {
  set columns {}
  foreach index {3 4 5 6} {
    lappend columns [lmap row $members {lindex $row $index}]
  }
  lassign $columns model_setup flat_setup model_hold flat_hold
  puts [format "%-16s %5d %-8s  %8s %8s %15s  %8s %8s %15s" $group [llength $members] [lindex $members 0 2] \
    [worst $model_setup] [worst $flat_setup] [spread $model_setup $flat_setup] \
    [worst $model_hold] [worst $flat_hold] [spread $model_hold $flat_hold]]
}
puts ""

if {$failures} {
  puts "FAIL $corner: $failures findings, model $liberty"
  exit 1
}
puts "PASS $corner: [llength $rows] ports within $tolerance ps of flat timing and never better, model $liberty;\
 [dict size $pins] pins of $lef on their edges and layers"
