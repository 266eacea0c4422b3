source flow/open.tcl
open_stage 5_1_grt

# fill ahead of detailed routing, which then routes around it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::flow_dir/5_2_fill.odb
