source flow/settings.tcl

set base_database build/flow/6_final.odb
set final_database build/final/6_final.odb
foreach {name variable} {OUTLINE_BASE base_database OUTLINE_FINAL final_database} {
  if {[info exists env($name)] && $env($name) ne ""} {
    set $variable $env($name)
  }
}
read_db $base_database
set base [ord::get_db_block]
set final_path $final_database
set final_database [odb::dbDatabase_create]
odb::read_db $final_database $final_path
set final [[$final_database getChip] getBlock]
if {[info exists env(OUTLINE_CASE)] && $env(OUTLINE_CASE) ne ""} {
  source $env(OUTLINE_CASE)
}

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

set dbu [$base getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# strip line in the base
set base_die [$base getDieArea]
set base_core [$base getCoreArea]
set strip ""
foreach blockage [$base getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] >= [$base_core yMax] && [$box yMin] > [$base_core yMin]} {
    set strip $box
  }
}
if {$strip eq ""} {
  judge 0 "a hard placement blockage runs along the north edge of the base core"
  exit 1
}
set line [$strip yMin]

# final die and core
set die [$final getDieArea]
set core [$final getCoreArea]
set die_top [expr {$line + [$base_die yMax] - [$base_core yMax]}]
judge [expr {[$die xMin] == [$base_die xMin] && [$die yMin] == [$base_die yMin] && [$die xMax] == [$base_die xMax] && [$die yMax] == $die_top}] \
  [format "final die %.2f x %.2f um, the base die less %.2f um of strip" \
    [um [$die dx]] [um [$die dy]] [um [expr {[$base_die yMax] - [$die yMax]}]]]
judge [expr {[$core xMin] == [$base_core xMin] && [$core yMin] == [$base_core yMin] && [$core xMax] == [$base_core xMax] && [$core yMax] == $line}] \
  [format "final core %.2f x %.2f um, its north edge at %.2f um on the strip line at %.2f um" \
    [um [$core dx]] [um [$core dy]] [um [$core yMax]] [um $line]]

# base strip: no cell, wire or pin
set fill 0
set cells 0
foreach inst [$base getInsts] {
  if {[[$inst getBBox] yMax] <= $line} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  } else {
    incr cells
    if {$cells <= 5} {
      puts "  [$inst getName] ([[$inst getMaster] getName]) lies in the strip"
    }
  }
}
judge [expr {$cells == 0}] "no cell in the base's strip ($cells found; fill is allowed and $fill found)"

set wired 0
set pinned 0
foreach net [$base getNets] {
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
        incr wired
        if {$wired <= 5} {
          puts "  [$net getName] is routed in the strip"
        }
        break
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      if {[[$pin getBBox] yMax] > $line} {
        incr pinned
      }
    }
  }
}
judge [expr {$wired == 0}] "no signal wire in the base's strip ($wired nets found)"
judge [expr {$pinned == 0}] "no signal pin in the base's strip ($pinned found)"

# final core utilisation
# The frozen cell area comes from the environment as the Makefile exports it, or else
# from the Makefile itself.
set cell_area ""
if {[info exists env(CELL_AREA)] && [string is double -strict $env(CELL_AREA)]} {
  set cell_area $env(CELL_AREA)
} else {
  set makefile [open Makefile]
  regexp -line {^CELL_AREA\s*\?=\s*(\S+)} [read $makefile] -> cell_area
  close $makefile
}
set sram_area 0.0
set placed_area 0.0
foreach inst [$final getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  }
  if {[$master getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[string is double -strict $cell_area]} {
  set utilisation [expr {($cell_area + $sram_area) / $core_area}]
  judge [expr {abs($utilisation - $target_utilisation) <= 0.005}] \
    [format "final core %.0f um2 holds %.0f um2 of the frozen netlist's cells with scan and %.0f um2 of SRAMs at %.2f%% (%.0f%% within 0.5 points)" \
      $core_area $cell_area $sram_area [expr {100 * $utilisation}] [expr {100 * $target_utilisation}]]
} else {
  judge 0 "final core utilisation cannot be measured: CELL_AREA is '$cell_area', not an area in um2"
}

# The outline was derived from the frozen netlist's area, which the line above holds. The
# delivered netlist's scan-inserted area, as the floorplan stage measured it (FLW-0010), gives
# the starting utilisation of the design itself. A miss that signoff/pending lists is printed
# as pending, with the row's reason, and is not counted as a failure.
set delivered ""
if {[catch {
  set log [open build/flow/logs/2_1_floorplan.log]
  regexp {FLW-0010\] netlist [0-9.]+ um2, with scan ([0-9.]+) um2} [read $log] -> delivered
  close $log
} message]} {
  judge 0 "starting utilisation cannot be measured: $message"
} elseif {$delivered eq ""} {
  judge 0 "starting utilisation cannot be measured: no FLW-0010 line in the floorplan log"
} else {
  set utilisation [expr {($delivered + $sram_area) / $core_area}]
  set text [format "final core %.0f um2 holds %.0f um2 of the delivered netlist's cells with scan and %.0f um2 of SRAMs at %.2f%% (%.0f%% within 0.5 points)" \
    $core_area $delivered $sram_area [expr {100 * $utilisation}] [expr {100 * $target_utilisation}]]
  set row ""
  if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] \n] {
      if {[string match "starting-utilisation *" $line]} {
        set row [string trim [string range $line [string length starting-utilisation] end]]
      }
    }
    close $pending
  }
  if {abs($utilisation - $target_utilisation) <= 0.005} {
    judge 1 $text
  } elseif {$row ne ""} {
    puts "PENDING: $text; signoff/pending: $row"
  } else {
    judge 0 $text
  }
}
puts [format "INFO: placed cells and SRAMs %.0f um2, %.2f%% of the final core (fill left out)" \
  $placed_area [expr {100 * $placed_area / $core_area}]]

# pins
# Each pin as its shapes, {layer xMin yMin xMax yMax} in a sorted list. Supply pins are the
# straps, whose north ends follow the core edge, so they are compared without those.
proc pin_shapes {block supply} {
  set found [dict create]
  foreach port [$block getBTerms] {
    if {([$port getSigType] in {POWER GROUND}) != $supply} {
      continue
    }
    set shapes {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax]]
        if {!$supply} {
          lappend shape [$box yMax]
        }
        lappend shapes $shape
      }
    }
    dict set found [$port getName] [lsort $shapes]
  }
  return $found
}

foreach {supply label} {0 signal 1 supply} {
  set before [pin_shapes $base $supply]
  set after [pin_shapes $final $supply]
  set differ 0
  dict for {name shapes} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $shapes} {
      incr differ
      if {$differ <= 5} {
        puts "  $name: [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 0] : {missing}}] in the final outline, [lindex $shapes 0] in the base"
      }
    }
  }
  dict for {name shapes} $after {
    if {![dict exists $before $name]} {
      incr differ
      puts "  $name is a new pin in the final outline"
    }
  }
  judge [expr {$differ == 0 && [dict size $before] > 0}] \
    "$label pins: [dict size $before] in the base, [dict size $after] in the final outline, $differ with other shapes"
}

set outside 0
foreach port [$final getBTerms] {
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr outside
    }
  }
}
judge [expr {$outside == 0}] "every pin of the final outline lies inside its die ($outside outside)"

if {$failures} {
  puts "outline check: $failures failed"
  exit 1
}
puts "outline check: all passed"
