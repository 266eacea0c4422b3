# spare cells for metal-only changes
# Groups of one flop, NAND2, NOR2, INV, MUX2 and buffer, about 1% of the standard cells, are
# shared out over tiles of the core in proportion to the cell area placed in each, and stand
# at the centre of their tile's cells. Inputs are tied and the flop's reset high. The flop's
# clock is clk, so an ECO can use it as a register, and it is a sink of the tree like any
# other. Gates are dont_touch against the resizer. The flop is left free, because a
# dont_touch flop stops the tree builder.
set spare_masters {
  flop sg13g2_sdfrbpq_1 {D 0 RESET_B 1}
  nand sg13g2_nand2_1 {A 0 B 0}
  nor sg13g2_nor2_1 {A 0 B 0}
  inv sg13g2_inv_1 {A 0}
  mux sg13g2_mux2_1 {A0 0 A1 0 S 0}
  buf sg13g2_buf_2 {A 0}
}
set spare_fraction 0.01
set spare_tile 150.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set rows [expr {int(ceil(double([sram_line] - [$core yMin]) / $tile))}]

# groups that the netlist already holds are moved to the tiles, and none are added
set present 0
while {[$block findInst spare_${present}_flop] ne "NULL"} {
  incr present
}

# cell area and centre of each tile
set logic_count 0
set area [dict create]
set sum_x [dict create]
set sum_y [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]
      || [string match sg13g2_decap* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic_count
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $tile))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $tile))}]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set key [list $column $row]
  if {![dict exists $area $key]} {
    dict set area $key 0.0
    dict set sum_x $key 0.0
    dict set sum_y $key 0.0
  }
  dict set area $key [expr {[dict get $area $key] + $cell_area}]
  dict set sum_x $key [expr {[dict get $sum_x $key] + $cell_area * $x}]
  dict set sum_y $key [expr {[dict get $sum_y $key] + $cell_area * $y}]
}
set group_size [expr {[llength $spare_masters] / 3}]
if {$present} {
  set groups $present
} else {
  set groups [expr {max(1, round($spare_fraction * $logic_count / $group_size))}]
}

# groups by largest remainder of each tile's share of the area
set total 0.0
dict for {key value} $area {
  set total [expr {$total + $value}]
}
set shares {}
set given 0
dict for {key value} $area {
  set exact [expr {$groups * $value / $total}]
  set whole [expr {int($exact)}]
  lappend shares [list $key $whole [expr {$exact - $whole}]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
set counts [dict create]
foreach share $shares {
  lassign $share key whole remainder
  if {$given < $groups} {
    incr whole
    incr given
  }
  dict set counts $key $whole
}

proc spare_tie {name master_name pin location} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $pin] connect $net
  return $net
}

# A gate that an ECO took is logic now and stays where placement put it.
proc move_spare_group {index location} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match spare_${index}_* [$inst getName]]} {
      continue
    }
    set taken 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie* [$net getName]]
          && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        set taken 1
      }
    }
    if {$taken} {
      utl::info FLW 76 "[$inst getName] is in use and keeps its place"
      continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
}

# scan enable as the other scan flops have it, behind its port buffer
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}

set index 0
set filled 0
dict for {key count} $counts {
  if {$count == 0} {
    continue
  }
  incr filled
  set value [dict get $area $key]
  set location [list [expr {round([dict get $sum_x $key] / $value)}] [expr {round([dict get $sum_y $key] / $value)}]]
  for {set group 0} {$group < $count} {incr group} {
    if {$present} {
      move_spare_group $index $location
      incr index
      continue
    }
    set low [spare_tie spare_${index}_tielo sg13g2_tielo L_LO $location]
    set high [spare_tie spare_${index}_tiehi sg13g2_tiehi L_HI $location]
    foreach {kind master_name pins} $spare_masters {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${index}_$kind]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      foreach {pin level} $pins {
        [$inst findITerm $pin] connect [expr {$level ? $high : $low}]
      }
      if {$kind eq "flop"} {
        set output [odb::dbNet_create $block spare_${index}_q]
        [$inst findITerm Q] connect $output
        [$inst findITerm SCD] connect $output
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm CLK] connect [[$block findBTerm clk] getNet]
      }
    }
    incr index
  }
}

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    set taken 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_*_tie* [[$iterm getNet] getName]]} {
        set taken 1
      }
    }
    if {!$taken} {
      $inst setDoNotTouch 1
    }
  }
}
if {$present} {
  utl::info FLW 79 "$present spare groups moved, none added"
}
utl::info FLW 75 [format "%d spare groups of %d cells (%d cells with ties) for %d cells, in %d of %d tiles of %.0f um" \
  $index $group_size [expr {$index * ($group_size + 2)}] $logic_count $filled [expr {$columns * $rows}] $spare_tile]
