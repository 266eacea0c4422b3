source flow/views_open.tcl
set corner $env(CORNER)
set mode $env(MODE)
open_views $corner

# the model must not hold the driving cell's delay, which the top times itself
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
  incr ::dropped_driving_cells
}
set dropped_driving_cells 0
read_sdc constraints/rake_$mode.sdc
utl::info FLW 90 "$dropped_driving_cells set_driving_cell commands left out"
source $views/input_slews_$corner.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name rake_${mode}_$corner -cell_name rake $views/rake_${mode}_$corner.lib.raw
