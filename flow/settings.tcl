set design_name rake
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_width 702.83
set sram_height 136.97

# outline, derived in doc/floorplan.rst
set planned_cell_area 600000
set target_utilisation 0.55
set base_aspect 1.6
set strip_fraction 0.125
set site_width 0.48
set row_height 3.78
set core_margin_x 10.08
set core_margin_y 11.34

# sram columns and channels
set sram_edge_distance 10.0
set sram_halo 10.0
set channel_height 100.0
set pair_gap [expr {2 * $sram_halo}]

# The placed design may add ties, port and repair buffers and spares, up to 7 points, on top
# of the starting utilisation. The outline was fixed at the RTL freeze at 54.8%, and the fix of
# review row R2-5 raised the scan-inserted area from 956,165 to 1,041,277 um2, a start of 57.8%,
# so the top of the band is 65%.
set utilisation_low 0.50
set utilisation_high 0.65

# layers
set signal_layers {Metal2 Metal5}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_side Metal3
set pin_layer_south Metal2
set forbidden_layers {TopMetal2}

# estimated wire capacitance against sign-off's extraction at the slow corner
# (runs/07_full_signoff.rst): placement estimates 1.10 to 1.40 times low on the worst path,
# and the maximum-RC extraction is 1.12 times the nominal that global routing assumes
set wire_capacitance_scale 1.25
set layer_capacitance_scale 1.12

# placement
set place_density 0.65
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Die and core of the base outline for a given standard-cell area (scan-inserted) and
# SRAM count, as {die_width die_height core_width final_core_height strip_height}.
# The base die is base_aspect wide to one tall; the final core (base core less the
# strip) holds the cells and SRAMs at target_utilisation. Heights are whole rows.
proc derive_outline {cell_area sram_count} {
  global sram_width sram_height target_utilisation base_aspect strip_fraction
  global site_width row_height core_margin_x core_margin_y
  set area [expr {($cell_area + $sram_count * $sram_width * $sram_height) / $target_utilisation}]
  set final_share [expr {1.0 - $strip_fraction}]
  set mx [expr {2.0 * $core_margin_x}]
  set my [expr {2.0 * $core_margin_y}]
  set a [expr {$base_aspect * $final_share}]
  set b [expr {-($base_aspect * $my + $final_share * $mx)}]
  set c [expr {$mx * $my - $area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set strip_rows [expr {round($strip_fraction * $die_height / $row_height)}]
  set final_rows [expr {int(ceil(($final_share * $die_height - $my) / $row_height))}]
  set strip_height [expr {$strip_rows * $row_height}]
  set final_height [expr {$final_rows * $row_height}]
  set die_height [expr {$final_height + $strip_height + $my}]
  set die_width [expr {round($base_aspect * $die_height / $site_width) * $site_width}]
  set core_width [expr {$die_width - $mx}]
  return [list $die_width $die_height $core_width $final_height $strip_height]
}
