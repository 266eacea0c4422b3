set ::clock_tree_built 1
source flow/open.tcl
open_stage 5_6_eco
set_propagated_clock [all_clocks]

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

write_db $::flow_dir/6_final.odb
write_def $::flow_dir/6_final.def
write_verilog $::flow_dir/6_final.v

# timing on the routed wires
read_routed_parasitics 6_final
report_worst_slack -max
report_worst_slack -min
report_tns
