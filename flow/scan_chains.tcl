source flow/open.tcl
open_stage 3_3_place_dp

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# clock port that reaches a pin through buffers and clock gates
proc clock_source {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { break }
    }
  }
  return ""
}

# cell that drives a pin once buffers and inverters are passed, NULL for a port
proc data_source {term} {
  set net [$term getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
        && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set unclocked 0
foreach flop $flops {
  set domain($flop) [clock_source [$flop findITerm CLK]]
  if {$domain($flop) ni {clk hclk}} {
    utl::warn FLW 50 "[$flop getName] is clocked from '$domain($flop)', not from clk or hclk"
    incr unclocked
  }
}
if {$unclocked} {
  utl::error FLW 51 "$unclocked scan flops have no clock domain"
}

# synchroniser first stages
# A first stage takes a signal from the other clock or a constant behind an asynchronous
# reset, and its output drives only the data input of the next flop of its own clock. That
# flop is kept directly behind it in the chain, so that the node which must resolve loads
# nothing else and never ends a chain.
set second_of [dict create]
foreach flop $flops {
  set output [[$flop findITerm Q] getNet]
  set loads {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SCD"} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1 || [llength [$output getBTerms]]} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![info exists domain($next)] || $domain($next) ne $domain($flop)} {
    continue
  }
  set source [data_source [$flop findITerm D]]
  if {$source eq "NULL"} {
    continue
  }
  set source_master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $source_master]
      || ([info exists domain($source)] && $domain($source) ne $domain($flop))} {
    if {[dict exists $second_of $flop] || $next in [dict values $second_of]} {
      utl::error FLW 52 "[$flop getName] belongs to more than one synchroniser pair"
    }
    dict set second_of $flop $next
    utl::info FLW 53 "synchroniser [$flop getName] -> [$next getName] on $domain($flop)"
  }
}

# placement units: single flops and synchroniser pairs
set seconds [dict values $second_of]
set units(clk) {}
set units(hclk) {}
foreach flop $flops {
  if {$flop in $seconds} {
    continue
  }
  set members [list $flop]
  if {[dict exists $second_of $flop]} {
    lappend members [dict get $second_of $flop]
  }
  lappend units($domain($flop)) [concat [centre $flop] [list $members]]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Cuts units sorted west to east into regions of equal flop count. A pair that would
# overfill a region by one moves on to the next region, so that the counts stay exact.
proc cut_regions {units count} {
  set total [flop_count $units]
  set regions {}
  set region {}
  set carried {}
  set index 0
  set room [expr {$total / $count + (0 < $total % $count)}]
  foreach unit [lsort -integer -index 0 $units] {
    set size [llength [lindex $unit 2]]
    if {$size > $room} {
      lappend carried $unit
      continue
    }
    lappend region $unit
    incr room -$size
    if {$room == 0} {
      lappend regions $region
      incr index
      set region $carried
      set room [expr {$total / $count + ($index < $total % $count) - [flop_count $carried]}]
      set carried {}
    }
  }
  if {[llength $carried] || [llength $regions] != $count} {
    utl::error FLW 54 "flops do not divide into $count regions"
  }
  return $regions
}

# Orders a region in columns, up the first and down the next, starting at the side that
# faces the scan ports. An even column count brings the chain back to the south edge. The
# column pitch balances the vertical runs against the steps inside a column.
proc serpentine {region port_x} {
  set xs [lmap unit $region {lindex $unit 0}]
  set ys [lmap unit $region {lindex $unit 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $region])}]
  set columns [expr {max(2, 2 * round($width / $pitch / 2.0))}]
  set from_east [expr {$port_x > $x_low + $width / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    set column_units($column) {}
  }
  foreach unit $region {
    set column [expr {int(double([lindex $unit 0] - $x_low) * $columns / $width)}]
    if {$from_east} {
      set column [expr {$columns - 1 - $column}]
    }
    lappend column_units($column) $unit
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -integer -index 1 $direction $column_units($column)] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# chains 0 to 6 on clk, west to east, chain 7 on hclk
set chains {}
set clk_regions [cut_regions $units(clk) $clk_chains]
for {set i 0} {$i < $clk_chains} {incr i} {
  lappend chains [serpentine [lindex $clk_regions $i] [port_x "scan_in\[$i\]"]]
  set chain_clock($i) clk
}
lappend chains [serpentine $units(hclk) [port_x "scan_in\[$clk_chains\]"]]
set chain_clock($clk_chains) hclk

# every scan flop on one chain, each chain on one clock
set on_chain [dict create]
set mixed 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  foreach flop [lindex $chains $index] {
    dict incr on_chain $flop
    if {$domain($flop) ne $chain_clock($index)} {
      incr mixed
    }
  }
}
set missing 0
foreach flop $flops {
  if {![dict exists $on_chain $flop] || [dict get $on_chain $flop] != 1} {
    incr missing
  }
}
if {$missing || [dict size $on_chain] != [llength $flops]} {
  utl::error FLW 55 "$missing of [llength $flops] scan flops are not on exactly one chain"
}
if {$mixed} {
  utl::error FLW 56 "$mixed scan flops sit on a chain of the other clock"
}

# port buffers
# Every switching port needs a buffer next to it. The scan ports had none, since the RTL
# leaves scan_in unread and ties scan_out. For an input the buffer goes between the port
# and its loads, for an output between its driver and the port. Returns the net on the
# core side.
proc port_buffer {name direction} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set outer [$port getNet]
  if {$direction eq "input"} {
    foreach iterm [$outer getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        return [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  # Brackets inside a name don't survive SPEF, so the new cell and net drop them.
  set base [string map {"\[" _ "\]" ""} $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${base}_buffer]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${base}_core]
  if {$direction eq "input"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  }
  return $inner
}

# stitching
# scan_out is tied low in the RTL, so the tie cell is removed and the port joins the
# output net of the last flop.
set total_length 0.0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set last [lindex $chain end]
  if {[dict exists $second_of $last]} {
    utl::error FLW 57 "chain $index ends on synchroniser stage [$last getName]"
  }

  set previous [port_buffer "scan_in\[$index\]" input]
  set position [centre [lindex $chain 0]]
  set wire [expr {abs([port_x "scan_in\[$index\]"] - [lindex $position 0]) + [lindex $position 1]}]
  foreach flop $chain {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
    set next [centre $flop]
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $position 0]) + abs([lindex $next 1] - [lindex $position 1])}]
    set position $next
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach term [$tied getITerms] {
    set inst [$term getInst]
    if {![string match sg13g2_tielo* [[$inst getMaster] getName]] || [llength [$tied getITerms]] != 1} {
      utl::error FLW 58 "scan_out\[$index\] is driven by [$inst getName], not by a lone tie cell"
    }
    odb::dbInst_destroy $inst
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous
  port_buffer "scan_out\[$index\]" output
  set wire [expr {($wire + abs([port_x "scan_out\[$index\]"] - [lindex $position 0]) + [lindex $position 1]) / $dbu}]
  set total_length [expr {$total_length + $wire}]
  utl::info FLW 59 [format "chain %d on %s: %d flops, %.0f um of scan wiring" \
    $index $chain_clock($index) [llength $chain] $wire]
}
utl::info FLW 60 [format "%d scan flops on %d chains, %.0f um of scan wiring" \
  [llength $flops] [llength $chains] $total_length]

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db build/flow/3_4_scan_chains.odb
