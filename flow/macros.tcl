source flow/open.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set strip_line [expr {[sram_line] / double($dbu)}]

# SRAMs in finger order, by the index in the instance name
set ordered {}
foreach inst [sram_instances] {
  if {![regexp {\[(\d+)} [$inst getName] -> finger]} {
    utl::error FLW 20 "no finger index in SRAM instance [$inst getName]"
  }
  lappend ordered [list $finger $inst]
}
set ordered [lsort -integer -index 0 $ordered]
set count [llength $ordered]
for {set i 0} {$i < $count} {incr i} {
  if {[lindex $ordered $i 0] != $i} {
    utl::error FLW 21 "SRAM finger indices are not 0 to [expr {$count - 1}]"
  }
}

# two columns, pairs facing a shared channel, stacked down from the strip line
# With an odd count a column ends at the bottom in one SRAM in R0, its pins facing the south band.
set per_column [expr {($count + 1) / 2}]
set lone [expr {$per_column % 2}]
set pairs [expr {$per_column / 2}]
set pair_height [expr {2 * $sram_height + $channel_height}]
set stack_bottom [expr {$strip_line - $sram_halo - $pairs * $pair_height - ($pairs - 1) * $pair_gap
                        - $lone * ($sram_height + $pair_gap)}]
foreach entry $ordered {
  lassign $entry finger inst
  set column [expr {$finger / $per_column}]
  set slot [expr {$finger % $per_column}]
  if {$column == 0} {
    set x [expr {$core_left + $sram_edge_distance}]
  } else {
    set x [expr {$core_right - $sram_edge_distance - $sram_width}]
  }
  if {$lone && $slot == 0} {
    set y $stack_bottom
    set orientation R0
  } else {
    set paired [expr {$slot - $lone}]
    set y [expr {$stack_bottom + $lone * ($sram_height + $pair_gap) + ($paired / 2) * ($pair_height + $pair_gap)}]
    # pins lie on the bottom edge: the lower SRAM of a pair is mirrored to face the channel
    if {$paired % 2 == 0} {
      set orientation MX
    } else {
      set orientation R0
      set y [expr {$y + $sram_height + $channel_height}]
    }
  }
  # The SRAM pins stand 0.51 um apart, so no offset puts them on the 0.48 um tracks:
  # place exactly, and leave pin access to the router.
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 22 [format "finger %d: %s at %.3f %.3f %s" $finger [$inst getName] $x $y $orientation]
}

# legality: inside the final core with the halo, on the manufacturing grid, halos apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set halo [expr {round($sram_halo * $dbu)}]
set boxes {}
foreach entry $ordered {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  if {$left - $halo < [$core xMin] || $right + $halo > [$core xMax] || $bottom - $halo < [$core yMin]
      || $top + $halo > round($strip_line * $dbu)} {
    utl::error FLW 23 "[$inst getName] and its halo leave the final core"
  }
  if {$left % $grid || $bottom % $grid} {
    utl::error FLW 24 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name other_left other_bottom other_right other_top
    if {$left - $halo < $other_right + $halo && $other_left - $halo < $right + $halo
        && $bottom - $halo < $other_top + $halo && $other_bottom - $halo < $top + $halo} {
      utl::error FLW 25 "[$inst getName] and $name overlap within their halos"
    }
  }
  lappend boxes [list [$inst getName] $left $bottom $right $top]
  $inst setPlacementStatus FIRM
}

# no rows under the SRAMs and their halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

write_db $::flow_dir/2_2_macros.odb
