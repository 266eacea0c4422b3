source flow/open.tcl
file mkdir $::flow_dir/reports
open_stage 5_2_fill

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route \
  -output_drc $::flow_dir/reports/route_drc.rpt \
  -verbose 1

write_db $::flow_dir/5_3_route.odb

# antennas that the routed wires break get diodes and another pass of the router
# The fill leaves no room for diodes, so it comes out for the repair and goes back after.
# A repair that fails leaves the routed database as saved, and the antenna check of the
# final stage and of sign-off reports what is left.
set round 0
while {[check_antennas] && $round < 3} {
  if {[catch {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::flow_dir/reports/route_drc.rpt -verbose 1
  } message]} {
    utl::warn FLW 90 "antenna repair stopped: $message"
    break
  }
  write_db $::flow_dir/5_3_route.odb
  incr round
}
