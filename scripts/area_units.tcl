# Scan-inserted cell area of the synthesised netlist by unit and by class.
#
# Reads build/flow/1_synth.v as the floorplan stage does (synthesis buffers removed when
# REMOVE_ABC_BUFFERS is set), counts each flop at the area of its scan twin, and writes
# build/flow/reports/area_units.txt: one row a unit, columns for scan flops, clock gates,
# buffers and inverters and other logic, then the largest register groups of each unit.
# Its total is the FLW-0010 figure of the floorplan stage, which the script checks when
# the floorplan log is there. Run by `make area-units`.
source flow/open.tcl

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog build/flow/1_synth.v
link_design $design_name
if {$env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

set block [ord::get_db_block]
set db [ord::get_db]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
proc getdef {dictionary args} {
  set default [lindex $args end]
  set keys [lrange $args 0 end-1]
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return $default
}
proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::square}]
}

# unit of an instance: the synchronisers apart, the lanes together, the rest by the
# first level of the hierarchy. Synthesis keeps units of 1,000 cells or more as modules
# (a '/' in the name) and flattens the smaller ones into their parent (a '.' in the name).
proc unit_of {name} {
  if {[regexp {(^|[/.])u_reset_sync\.} $name] || [regexp {(^|[/.])u_\w+_sync\.} $name]} {
    return synchronisers
  }
  if {[string match g_lane* $name]} {
    return lanes
  }
  if {[regexp {^(u_[a-z]+)[/.]} $name -> top]} {
    regsub {^u_} $top {} top
    return $top
  }
  return top
}

set classes {flops gates buffers logic}
set units {}
set table [dict create]
set groups [dict create]
set total 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell [$master getName]
  set area [master_area $master]
  regsub {^sg13g2_d} $cell sg13g2_sd twin
  set twin_master [$db findMaster $twin]
  if {$twin ne $cell && $twin_master ne "NULL"} {
    set area [master_area $twin_master]
  }
  if {[regexp {^sg13g2_s?df} $cell]} {
    set class flops
  } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
    set class gates
  } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
    set class buffers
  } else {
    set class logic
  }
  set name [$inst getName]
  set unit [unit_of $name]
  if {$unit ni $units} {
    lappend units $unit
  }
  dict set table $unit $class [expr {[getdef $table $unit $class 0.0] + $area}]
  dict set table $unit count.$class [expr {[getdef $table $unit count.$class 0] + 1}]
  if {$class eq "flops"} {
    # register group: the instance name without bit indices and the yosys cell suffix
    regsub {\$_[A-Z0-9_]+$} $name {} group
    regsub -all {\\?\[[0-9]+\\?\]} $group {[]} group
    dict set groups $unit $group [expr {[getdef $groups $unit $group 0] + 1}]
  }
  set total [expr {$total + $area}]
  incr cells
}
if {$cells == 0} {
  utl::error FLW 17 "no standard cell in build/flow/1_synth.v"
}

set order {ingress deskew release lanes combiner chest weight regs slot synchronisers top}
foreach unit $units {
  if {$unit ni $order} {
    utl::error FLW 18 "instance of an unlisted unit '$unit' in the netlist"
  }
}
file mkdir build/flow/reports
set out [open build/flow/reports/area_units.txt w]
proc emit {out line} {
  puts $out $line
  puts $line
}
emit $out "Scan-inserted cell area by unit and class (um2; flops at their scan twin's area), made by scripts/area_units.tcl from build/flow/1_synth.v"
emit $out [format "%-14s %10s %10s %10s %10s %11s %6s %7s" unit flops "clock gates" "buf/inv" other total share cells]
set column_totals [dict create]
foreach unit $order {
  if {$unit ni $units} {
    continue
  }
  set sum 0.0
  set count 0
  set row [format "%-14s" $unit]
  foreach class $classes {
    set value [getdef $table $unit $class 0.0]
    set sum [expr {$sum + $value}]
    incr count [getdef $table $unit count.$class 0]
    dict set column_totals $class [expr {[getdef $column_totals $class 0.0] + $value}]
    append row [format " %10.0f" $value]
  }
  append row [format " %11.0f %5.1f%% %7d" $sum [expr {100.0 * $sum / $total}] $count]
  emit $out $row
}
set row [format "%-14s" total]
foreach class $classes {
  append row [format " %10.0f" [dict get $column_totals $class]]
}
append row [format " %11.0f %5.1f%% %7d" $total 100.0 $cells]
emit $out $row
emit $out "Units below 1,000 cells (ingress, slot sequencer, synchronisers) are flattened into the top by synthesis, so their combinational cells count under top."
emit $out ""
emit $out "Cells by unit and class:"
foreach unit $order {
  if {$unit ni $units} {
    continue
  }
  set row [format "%-14s" $unit]
  foreach class $classes {
    append row [format " %10d" [getdef $table $unit count.$class 0]]
  }
  emit $out $row
}
emit $out ""
emit $out "Register groups of 24 bits or more (bits):"
foreach unit $order {
  if {![dict exists $groups $unit]} {
    continue
  }
  set list {}
  dict for {group bits} [dict get $groups $unit] {
    if {$bits >= 24} {
      lappend list [list $group $bits]
    }
  }
  foreach item [lsort -integer -decreasing -index 1 $list] {
    emit $out [format "  %-14s %6d  %s" $unit [lindex $item 1] [lindex $item 0]]
  }
}

# The total must be the floorplan stage's figure for the same netlist.
if {[file exists build/flow/logs/2_1_floorplan.log]} {
  set log [open build/flow/logs/2_1_floorplan.log]
  set text [read $log]
  close $log
  if {[regexp {FLW-0010\] netlist [0-9.]+ um2, with scan ([0-9.]+) um2} $text -> measured]} {
    if {abs($measured - $total) > 1.0} {
      utl::error FLW 19 [format "total %.0f um2 differs from the floorplan's %s um2" $total $measured]
    }
    emit $out "Total equals the floorplan stage's FLW-0010 figure, $measured um2."
  }
}
close $out
