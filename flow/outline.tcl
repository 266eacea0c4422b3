source flow/open.tcl
read_db build/flow/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# strip line
set strip ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]
      && [$box yMax] >= [$core yMax] && [$box yMin] > [$core yMin]} {
    set strip $blockage
  }
}
if {$strip eq ""} {
  utl::error FLW 90 "no hard placement blockage spans the north edge of the core"
}
set line [[$strip getBBox] yMin]
set row_step [expr {round($row_height * $dbu)}]
set strip_height [expr {[$core yMax] - $line}]
if {$strip_height % $row_step} {
  utl::error FLW 91 [format "the strip is %.3f um high, not whole rows" [expr {$strip_height / double($dbu)}]]
}

# die and core
set die_top [expr {$line + [$die yMax] - [$core yMax]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $line]

# rows
set rows_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $line} {
    odb::dbRow_destroy $row
    incr rows_removed
  } elseif {[$box yMax] > $line} {
    utl::error FLW 92 "row [$row getName] crosses the strip line"
  }
}

# blockages and obstructions
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] >= $line} {
    odb::dbBlockage_destroy $blockage
  } elseif {[$box yMax] > $line} {
    utl::error FLW 93 "a placement blockage crosses the strip line"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] >= $line} {
    odb::dbObstruction_destroy $obstruction
  } elseif {[$box yMax] > $line} {
    utl::error FLW 94 "a routing obstruction crosses the strip line"
  }
}

# cells: only fill may stand in the strip
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getBBox] yMax] <= $line} {
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    utl::error FLW 95 "[$inst getName] lies in the strip"
  }
  odb::dbInst_destroy $inst
  incr fill_removed
}
foreach fill [$block getFills] {
  if {[[$fill getRect] yMax] > $line} {
    odb::dbFill_destroy $fill
    incr fill_removed
  }
}

# signal wires and pins
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {($opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT)
          && [lindex [$decoder getPoint] 1] > $line} {
        utl::error FLW 96 "net [$net getName] is routed in the strip"
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      if {[[$pin getBBox] yMax] > $line} {
        utl::error FLW 97 "pin [$port getName] lies in the strip"
      }
    }
  }
}

# power grid
# Rails, via stacks and via pads above the strip line go. The rail on the line stays whole,
# with its vias, since it is the north edge of the final grid. Over the SRAM halos it now has
# no row below it and is left as a stub held by its vias. Straps are cut where pdngen ends
# them at a core edge, which is the outer edge of the last rail, or of the via on it where
# the strap's own net has one there. Nothing on the line itself reaches half a row above it.
set grid_top $line
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] >= $line} {
        odb::dbSBox_destroy $box
      } elseif {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
        set grid_top [expr {max($grid_top, [$box yMax])}]
      }
    }
  }
}

set straps_cut 0
set strap_tops [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
      } elseif {[$box yMax] > $line + $row_step / 2} {
        lappend straps $box
      }
    }
    foreach box $straps {
      set top $grid_top
      foreach via $vias {
        if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMax] > $top} {
          set top [$via yMax]
        }
      }
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] $top]
      set type [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$rect $type $direction
      dict set strap_tops "[$net getName] [$layer getName] [lindex $rect 0] [lindex $rect 2]" $top
      incr straps_cut
    }
  }
}

# supply pins follow their straps
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set status [$pin getPlacementStatus]
      set shapes {}
      set changed 0
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box yMax] > $line} {
          set key "[$net getName] [$layer getName] [$box xMin] [$box xMax]"
          if {![dict exists $strap_tops $key]} {
            utl::error FLW 98 "pin [$port getName] has a shape above the strip line on no cut strap"
          }
          lset rect 3 [dict get $strap_tops $key]
          set changed 1
        }
        lappend shapes $layer $rect
      }
      if {!$changed} {
        continue
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      $pin setPlacementStatus $status
      foreach {layer rect} $shapes {
        odb::dbBox_create $pin $layer {*}$rect
      }
    }
  }
}

# Routing tracks and global-routing cells at or above the new die edge are dropped, the
# rest keep their places.
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set patterns_x {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend patterns_x [$grid getGridPatternX $index]
  }
  set patterns_y {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    set count [expr {min($count, ($die_top - 1 - $origin) / $step + 1)}]
    if {$count > 0} {
      lappend patterns_y [list $origin $count $step]
    }
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
}
set gcells [$block getGCellGrid]
if {$gcells ne "NULL"} {
  set patterns_x {}
  for {set index 0} {$index < [$gcells getNumGridPatternsX]} {incr index} {
    lappend patterns_x [$gcells getGridPatternX $index]
  }
  set patterns_y {}
  for {set index 0} {$index < [$gcells getNumGridPatternsY]} {incr index} {
    lassign [$gcells getGridPatternY $index] origin count step
    set count [expr {min($count, ($die_top - $origin) / $step)}]
    if {$count > 0} {
      lappend patterns_y [list $origin $count $step]
    }
  }
  $gcells resetGrid
  foreach pattern $patterns_x {
    $gcells addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $gcells addGridPatternY {*}$pattern
  }
}

utl::info FLW 99 [format "final outline: die %.2f x %.2f um, %d rows and %d fill cells removed, %d straps cut" \
  [expr {[$die dx] / double($dbu)}] [expr {$die_top / double($dbu)}] $rows_removed $fill_removed $straps_cut]

check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/7_final_outline.odb
write_def build/flow/7_final_outline.def
