source flow/views_open.tcl
set corner $env(CORNER)
open_views $corner
read_sdc constraints/rake_func.sdc
set_propagated_clock [all_clocks]

# The models are written without the driving cell, whose delay would count twice at the
# top. Its slew is kept: the clock ports carry 150 fF up to the first tree buffer, and a
# sharp edge there would leave that buffer about 85 ps fast at the slow corner.
set out [open $views/input_slews_$corner.tcl w]
foreach port [all_inputs] {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach edge {rise fall} {
    set slew [sta::time_sta_ui [$vertex slew $edge max]]
    puts $out [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $edge $slew [get_full_name $port]]
  }
}
close $out
