# port delays follow the built tree from here on
set ::clock_tree_built 1
source flow/open.tcl
open_stage 4_1_cts

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup first, then hold at both corners, with margins for the step to extracted wires
# With a setup margin of 0.05 ns the repair stopped at -0.09 ns on the release's refresh
# paths and sign-off read -0.109 ns after routing (run 09). A margin of 0.3 ns took the same
# database to -0.01 ns here, for about 830 more buffers.
set setup_margin 0.3
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
require_clean_setup
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::flow_dir/4_2_cts_repair.odb
