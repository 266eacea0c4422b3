source flow/open.tcl
open_stage 2_6_ties

# a buffer at every port
buffer_ports

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/spares.tcl

write_db build/flow/3_1_place_gp.odb
