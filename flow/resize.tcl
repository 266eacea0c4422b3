source flow/open.tcl
open_stage 3_1_place_gp

estimate_parasitics -placement
repair_design -verbose
report_worst_slack -max
report_tns

write_db $::flow_dir/3_2_place_resized.odb
