source flow/views_open.tcl
set corner $env(CORNER)
set mode $env(MODE)
open_views $corner

# The model must hold neither the driving cell's delay, which the top times itself, nor the
# output load. write_timing_model sets the port loads aside, but each net keeps the load in
# parasitics already reduced with it, so the tables counted a load read here twice.
foreach command {set_driving_cell set_load} {
  set dropped($command) 0
  rename ::$command {}
  proc ::$command {args} [list incr ::dropped($command)]
}
read_sdc constraints/rake_$mode.sdc
utl::info FLW 90 "$dropped(set_driving_cell) set_driving_cell and $dropped(set_load) set_load commands left out"
source $views/input_slews_$corner.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name rake_${mode}_$corner -cell_name rake $views/rake_${mode}_$corner.lib.raw
