source flow/open.tcl
open_stage 3_2_place_resized

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells that placement added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
require_clean_setup
report_worst_slack -max
report_tns

write_db $::flow_dir/3_3_place_dp.odb
