# three faults for scripts/model_check.tcl, each of which it must report: the setup arc of
# lnk5_crd[2] taken out of the Liberty, the setup values of noc_req_valid lowered by 30 ps, and
# the pin cfg_req moved from the north edge to the east edge of the LEF abstract, on M4
set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel
set kept {}
set pin ""
set group {}
foreach line $lines {
  regexp {^    pin\("(.+)"\) \{$} $line -> pin
  if {$pin in {lnk5_crd[2] noc_req_valid} && $line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  if {[llength $group]} {
    lappend group $line
    if {$line ne "      \}"} continue
    if {"        timing_type : setup_rising;" ni $group} {
      lappend kept {*}$group
    } elseif {$pin eq "noc_req_valid"} {
      foreach member $group {
        if {[regexp {^(\s*values\(")(\S+)("\);)$} $member -> head value tail]} {
          set member $head[format %.5f [expr {$value - 30.0}]]$tail
        }
        lappend kept $member
      }
    }
    set group {}
    continue
  }
  lappend kept $line
}
set liberty $check_dir/fam_case.lib
set channel [open $liberty w]
puts -nonewline $channel [join $kept \n]
close $channel

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
regexp -line {^\s*SIZE (\S+) BY (\S+) ;$} [join $lines \n] -> width height
set moved {}
set pin ""
foreach line $lines {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$pin eq "cfg_req"} {
    if {[regexp {^\s*LAYER } $line]} {
      set line "      LAYER M4 ;"
    } elseif {[regexp {^\s*RECT } $line]} {
      set line [format "        RECT  %.3f 100.000 %.3f 100.024 ;" [expr {$width - 0.192}] $width]
    } elseif {[regexp {^  END cfg_req$} $line]} {
      set pin ""
    }
  }
  lappend moved $line
}
set lef $check_dir/fam_case.lef
set channel [open $lef w]
puts -nonewline $channel [join $moved \n]
close $channel
puts "case: $liberty without the setup arc of lnk5_crd\[2\] and with noc_req_valid 30 ps easier,\
 $lef with cfg_req on the east edge"
