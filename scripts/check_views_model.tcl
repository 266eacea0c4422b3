set corner $env(CORNER)
set check $env(CHECK_DIR)
foreach lib $env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty $env(MODEL)
read_verilog $check/wrapper.v
link_design rake_top

# the same constraints and budgets as the flat design's
set ::clock_tree_built 0
read_sdc constraints/rake_func.sdc
set_propagated_clock [all_clocks]

proc write_port_slacks {path} {
  set out [open $path w]
  foreach port [get_ports *] {
    puts $out "[get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $out
}

write_port_slacks $check/model_edge_$corner.txt
unset_timing_derate
write_port_slacks $check/model_nominal_$corner.txt
