source flow/views_open.tcl
set corner $env(CORNER)
set budgets $env(BUDGETS)
set check $env(CHECK_DIR)
open_views $corner

# Budgets from the clock's edge at the port, as the top sees them against the model; the
# mean register arrival that sign-off counts from lies inside the block.
if {$budgets eq "edge"} {
  set ::clock_tree_built 0
}
read_sdc constraints/rake_func.sdc
set_propagated_clock [all_clocks]

proc write_port_slacks {path} {
  set out [open $path w]
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} {
      puts $out "[get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
    }
  }
  close $out
}

write_port_slacks $check/flat_${budgets}_$corner.txt
if {$budgets eq "edge"} {
  unset_timing_derate
  write_port_slacks $check/flat_nominal_$corner.txt
}

# the top level that holds the model, with the block's ports
set buses {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_full_name $port]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set out [open $check/wrapper.v w]
puts $out "module rake_top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {name indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $out "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
puts $out "  rake u_rake ([join $connections {, }]);"
puts $out "endmodule"
close $out
