source flow/views_open.tcl
open_views {slow typ fast}
read_sdc constraints/rake_$env(MODE).sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $views/rake_$env(MODE).sdc.raw
