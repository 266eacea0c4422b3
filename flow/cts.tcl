source flow/open.tcl
set cts_input 3_4_scan_chains
if {[info exists ::env(CTS_INPUT)]} {
  set cts_input $::env(CTS_INPUT)
}
open_stage $cts_input
set block [ord::get_db_block]

# Leaf clusters stay within the fanout limit of 8. Repeaters every 100 um gave the trunks
# four buffers a level and 3 ns of insertion; 200 um halves it. The SRAM clock pins lead
# the registers so that hold at the SRAM inputs is met without long delay chains.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
set sram_clock_lead 0.5
set sram_clock_buffer sg13g2_buf_8
set sram_buffer_delay 0.12
set sram_buffer_offset 2.0
set sram_source_reach {150 250}
set sram_source_tolerance 0.08
set sram_repeater sg13g2_buf_8
set sram_repeater_spacing 250.0
set sram_repeater_delay 0.11

proc pin_clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# buffers of the ungated clk tree, from the port down to the clock gates and registers,
# without the SRAM branch buffers, so that no branch feeds another
proc clk_tree_buffers {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
        continue
      }
      lappend nets [[$inst findITerm X] getNet]
      if {![string match sram_clk_* [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# tree net for an SRAM branch: a driver within reach whose output arrives closest to the
# target, with room for one more load under the fanout limit
proc sram_clock_source {x y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach reach $::sram_source_reach {
    set best ""
    set best_error ""
    foreach buffer [clk_tree_buffers] {
      set output [$buffer findITerm X]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > $::clock_cluster_size} {
        continue
      }
      set location [$buffer getLocation]
      set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs([pin_clock_arrival [sta_pin $output]] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "" && $best_error < $::sram_source_tolerance} {
      return $best
    }
  }
  if {$best eq ""} {
    utl::error FLW 68 "no clk tree net can feed an SRAM branch"
  }
  return $best
}

proc source_arrival {net} {
  return [pin_clock_arrival [sta_pin [$net getFirstOutput]]]
}

# sram clock pins off the register tree
# The tree builder would balance the SRAM clock pins with the registers. They are taken
# off the clock net here and get a branch of their own below, timed to arrive early.
set sram_clock_pins {}
foreach sram [sram_instances] {
  foreach name {A_CLK B_CLK} {
    set iterm [$sram findITerm $name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# register tree
# IHP's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks.
set_propagated_clock [all_clocks]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# clock nets over the fanout limit
# The tree builder left a few subtree roots behind clock gates with up to 16 loads. Their
# loads are split, in order along the row, among new buffers of the driver's size.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= $clock_cluster_size} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set group {}
  set index 0
  foreach entry $loads {
    lappend group [sta_pin [lindex $entry 1]]
    if {[llength $group] == $clock_cluster_size || $entry eq [lindex $loads end]} {
      insert_buffer -buffer_cell [[$inst getMaster] getName] -net [get_nets [$net getName]] -load_pins $group \
        -buffer_name [$inst getName]_split_$index -net_name [$net getName]_split_$index
      set group {}
      incr index
    }
  }
  incr split
}
utl::info FLW 69 "$split clock nets split under the fanout limit"

# leaf sinks far from their buffer
# The tree builder hangs an odd register on a leaf net whose buffer stands 350 um or more
# away, which broke the clock slew limit after routing (274.5 ps in run 09). Such a sink
# moves to the nearest net of the same root whose driver output arrives within 50 ps of its
# own, with room under the fanout limit. Where no such net is near, the leaf buffer moves
# to the middle of its sinks. The stage stops if a sink is still too far.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set upper [[$inst findITerm A] getNet]
    if {$upper eq "NULL"} {
      return [$net getName]
    }
    set net $upper
  }
}

proc manhattan {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc buffered_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc far_clock_sinks {reach} {
  set far {}
  foreach net [buffered_clock_nets] {
    set origin [[[$net getFirstOutput] getInst] getLocation]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set distance [manhattan $origin [[$iterm getInst] getLocation]]
      if {$distance > $reach} {
        lappend far [list $iterm $net $distance]
      }
    }
  }
  return $far
}

proc driver_arrival {net} {
  return [pin_clock_arrival [sta_pin [$net getFirstOutput]]]
}

set leaf_reach 200.0
set leaf_arrival_tolerance 0.05
estimate_parasitics -placement
proc move_far_sinks {} {
  global leaf_reach leaf_arrival_tolerance clock_cluster_size
  set roots [dict create]
  foreach net [buffered_clock_nets] {
    dict lappend roots [clock_root $net] [list $net [driver_arrival $net]]
  }
  set moved 0
  foreach entry [far_clock_sinks $leaf_reach] {
    lassign $entry iterm net distance
    set location [[$iterm getInst] getLocation]
    set arrival [driver_arrival $net]
    set best ""
    set best_distance $leaf_reach
    foreach candidate [dict get $roots [clock_root $net]] {
      lassign $candidate candidate_net candidate_arrival
      if {$candidate_net eq $net || [llength [$candidate_net getITerms]] > $clock_cluster_size
          || abs($candidate_arrival - $arrival) > $leaf_arrival_tolerance} {
        continue
      }
      set candidate_distance [manhattan [[[$candidate_net getFirstOutput] getInst] getLocation] $location]
      if {$candidate_distance < $best_distance} {
        set best $candidate_net
        set best_distance $candidate_distance
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 71 [format "%s moved from %s (%.0f um) to %s (%.0f um)" \
      [[$iterm getInst] getName] [$net getName] $distance [$best getName] $best_distance]
  }
  return $moved
}
set moved [move_far_sinks]

proc sink_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] \
    [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# A net whose sinks lie within twice the reach gets its buffer in their middle. A wider one
# is split in two along its longer side, and the second half gets a copy of the buffer on
# the same input net, so both halves keep the level's delay.
set centred 0
set cloned 0
for {set round 0} {$round < 3} {incr round} {
  set far_nets [dict create]
  foreach entry [far_clock_sinks $leaf_reach] {
    dict set far_nets [[lindex $entry 1] getName] [lindex $entry 1]
  }
  dict for {name net} $far_nets {
    set buffer [[$net getFirstOutput] getInst]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    lassign [sink_middle $loads] x y width height
    set dbu [$block getDbUnitsPerMicron]
    set upper [[$buffer findITerm A] getNet]
    if {$width + $height <= 2 * $leaf_reach * $dbu || [llength [$upper getITerms]] > $clock_cluster_size} {
      $buffer setLocation $x $y
      incr centred
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered {}
    foreach load $loads {
      lappend ordered [list [lindex [[$load getInst] getLocation] $axis] $load]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]
    set first {}
    set second {}
    foreach entry [lrange $ordered 0 [expr {$half - 1}]] {
      lappend first [lindex $entry 1]
    }
    foreach entry [lrange $ordered $half end] {
      lappend second [lindex $entry 1]
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_near$round]
    set copy_net [odb::dbNet_create $block ${name}_near$round]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $upper
    [$copy findITerm X] connect $copy_net
    foreach load $second {
      $load disconnect
      $load connect $copy_net
    }
    lassign [sink_middle $first] x y
    $buffer setLocation $x $y
    lassign [sink_middle $second] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr cloned
    utl::info FLW 76 [format "%s split in two, %d and %d sinks" $name [llength $first] [llength $second]]
  }
}
global_connect

# A split leaves a sink far when the upper net has no room for a copy, and the copies of
# other nets may then stand near it.
if {[llength [far_clock_sinks $leaf_reach]]} {
  estimate_parasitics -placement
  incr moved [move_far_sinks]
}

set left [far_clock_sinks $leaf_reach]
foreach entry $left {
  lassign $entry iterm net distance
  utl::warn FLW 72 [format "%s on %s stands %.0f um from its buffer" [[$iterm getInst] getName] [$net getName] $distance]
}
if {[llength $left]} {
  utl::error FLW 73 "[llength $left] clock sinks stand over $leaf_reach um from their buffer"
}
utl::info FLW 74 "$moved clock sinks moved to a nearer net, $centred leaf buffers centred, $cloned nets split"

# buffers at the clock pins
# A timing model times the pin net from a ramp at the pin, while the block takes that wire
# into the delay of its driving cell, and the bare pin nets ran 598 um (clk) and 1,037 um
# (hclk) to the tree. With PIN_BUFFERS set, a buffer beside each clock pin takes over every
# load of the pin net.
set pin_buffers [expr {[info exists ::env(PIN_BUFFERS)] && $::env(PIN_BUFFERS)}]
set clock_pins {clk hclk}
set clock_pin_buffer sg13g2_buf_16
set dbu [$block getDbUnitsPerMicron]
if {$pin_buffers} {
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $clock_pin_buffer]
  foreach name $clock_pins {
    set port [$block findBTerm $name]
    set pin_net [$port getNet]
    set tree_net [odb::dbNet_create $block ${name}_buffered]
    $tree_net setSigType CLOCK
    foreach iterm [$pin_net getITerms] {
      $iterm disconnect
      $iterm connect $tree_net
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master ${name}_pin_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $tree_net
  }
  global_connect
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max

if {$pin_buffers} {
  foreach name $clock_pins {
    set buffer [$block findInst ${name}_pin_buffer]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set input [[$buffer findITerm A] getBBox]
    set length [expr {(abs([$input xCenter] - [$box xCenter]) + abs([$input yCenter] - [$box yCenter])) / double($dbu)}]
    lassign [$buffer getLocation] x y
    utl::info FLW 43 [format "%s pin buffer at %.2f, %.2f um, pin net about %.1f um" \
      $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $length]
  }
}

# register arrival, mean over every clk register
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [get_name $clocks] clk] < 0} {
    continue
  }
  set total [expr {$total + [pin_clock_arrival $pin]}]
  incr count
}
set register_arrival [expr {$total / $count}]
set sram_target [expr {$register_arrival - $sram_clock_lead}]
utl::info FLW 66 [format "clk registers: %d, mean arrival %.3f ns, SRAM target %.3f ns" \
  $count $register_arrival $sram_target]

# sram branch
# Each SRAM gets one buffer under its clock pins, fed from the tree net whose driver
# output arrives closest to the target less that buffer's own delay. A source further than
# the repeater spacing is reached through a chain of repeaters: the estimates of a long bare
# clock wire were up to 0.28 ns off the routed delay (run 09, an 860 um branch), and a
# repeated line is timed closely.
# A chain runs on an L-shaped path that crosses no SRAM, with its repeaters on that path.
# Chains drawn straight across the west SRAM column had their repeaters legalised into the
# channel beside it, and their wires then took a detour that the placement estimate did not
# see: fingers 1 and 2 arrived 0.25 ns later after routing than at the tree (run 12).
proc macro_boxes {} {
  set boxes {}
  foreach sram [sram_instances] {
    set box [$sram getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# whether an axis-parallel segment enters a macro's inside
proc segment_clear {x1 y1 x2 y2} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $::sram_boxes {
    lassign $box xl yl xh yh
    if {$left < $xh && $right > $xl && $bottom < $yh && $top > $yl} {
      return 0
    }
  }
  return 1
}

# corner of an L-shaped path from the source to the branch buffer that crosses no macro, or
# empty: across first, then up or down, or the other way round
proc clear_corner {sx sy bx by} {
  foreach corner [list [list $bx $sy] [list $sx $by]] {
    lassign $corner cx cy
    if {[segment_clear $sx $sy $cx $cy] && [segment_clear $cx $cy $bx $by]} {
      return $corner
    }
  }
  return ""
}

# point at a fraction of the path's length from the source
proc path_point {source corner target fraction} {
  lassign $source sx sy
  lassign $corner cx cy
  lassign $target tx ty
  set first [expr {abs($cx - $sx) + abs($cy - $sy)}]
  set total [expr {$first + abs($tx - $cx) + abs($ty - $cy)}]
  set along [expr {$fraction * $total}]
  if {$first > 0 && $along <= $first} {
    set f [expr {$along / double($first)}]
    return [list [expr {round($sx + ($cx - $sx) * $f)}] [expr {round($sy + ($cy - $sy) * $f)}]]
  }
  set rest [expr {$total - $first}]
  set f [expr {$rest > 0 ? ($along - $first) / double($rest) : 1.0}]
  return [list [expr {round($cx + ($tx - $cx) * $f)}] [expr {round($cy + ($ty - $cy) * $f)}]]
}

set sram_boxes [macro_boxes]

# wire from the driver of a buffer's input net, or from the pin, to the buffer
proc input_wire {buffer} {
  set net [[$buffer findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set origin [[$driver getInst] getLocation]
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set origin [list [$box xMin] [$box yMin]]
  }
  return [manhattan $origin [$buffer getLocation]]
}

# With PIN_BUFFERS set, a buffer whose own input wire is longer than the repeater spacing
# feeds no branch, because the placement estimate misses the detour that global routing may
# give such a wire. An 808 um leaf wire took 0.39 ns more there, and the leads of fingers 4
# and 5 fell to 0.15 ns. Only that one wire is judged, not those above it.
proc sram_branch_source {x y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach buffer [clk_tree_buffers] {
    set output [$buffer findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > $::clock_cluster_size} {
      continue
    }
    if {$::pin_buffers && [input_wire $buffer] > $::sram_repeater_spacing} {
      continue
    }
    set location [$buffer getLocation]
    set corner [clear_corner {*}$location $x $y]
    if {$corner eq ""} {
      continue
    }
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
    set repeaters [expr {max(0, int(ceil($distance / $::sram_repeater_spacing)) - 1)}]
    set arrival [expr {[pin_clock_arrival [sta_pin $output]] + $repeaters * $::sram_repeater_delay}]
    set score [expr {abs($arrival - $target) + 1e-4 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $repeaters $location $corner]
    }
  }
  if {$best eq ""} {
    utl::error FLW 68 "no clk tree net can feed an SRAM branch on a path clear of the SRAMs"
  }
  return [lrange $best 1 end]
}

# A branch is built again, with its own correction, while its SRAM arrives off the target.
proc build_sram_branch {sram index target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [$block findInst sram_clk_buf_$index]
  if {$buffer eq "NULL"} {
    set a_pin [$sram findITerm A_CLK]
    set b_pin [$sram findITerm B_CLK]
    set a_box [$a_pin getBBox]
    set b_box [$b_pin getBBox]
    set x [expr {([$a_box xCenter] + [$b_box xCenter]) / 2}]
    # on the side of the clock pins, just outside the halo, so that the branch's path starts
    # clear of the macro
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    set macro_box [$sram getBBox]
    set gap [expr {round(($::sram_halo + $::sram_buffer_offset) * $dbu)}]
    if {[$a_box yCenter] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] + $gap}]
    } else {
      set y [expr {[$macro_box yMin] - $gap - [$master getHeight]}]
    }
    set net [odb::dbNet_create $block sram_clk_$index]
    $a_pin connect $net
    $b_pin connect $net
    set buffer [odb::dbInst_create $block $master sram_clk_buf_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
  }
  foreach inst [$block getInsts] {
    if {[string match sram_clk_rep_${index}_* [$inst getName]]} {
      set link [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $link
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [$buffer getLocation] x y
  lassign [sram_branch_source $x $y [expr {$target - $::sram_buffer_delay}]] source_net repeaters source_location corner
  for {set step $repeaters} {$step > 0} {incr step -1} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_repeater] sram_clk_rep_${index}_$step]
    $repeater setLocation {*}[path_point $source_location $corner [list $x $y] $fraction]
    $repeater setPlacementStatus PLACED
    set link [odb::dbNet_create $block sram_clk_${index}_$step]
    $link setSigType CLOCK
    [$repeater findITerm X] connect $link
    $input connect $link
    set input [$repeater findITerm A]
  }
  $input connect $source_net
  utl::info FLW 77 [format "%s branch from %s through %d repeaters, turning at %.1f, %.1f um" [$sram getName] \
    [$source_net getName] $repeaters {*}[lmap value $corner {expr {$value / double($dbu)}}]]
}

if {$pin_buffers} {
  set barred {}
  foreach buffer [clk_tree_buffers] {
    if {[input_wire $buffer] > $sram_repeater_spacing} {
      lappend barred [$buffer getName]
    }
  }
  utl::info FLW 44 [format "%d clk tree buffers with over %.0f um of input wire feed no SRAM branch: %s" \
    [llength $barred] $sram_repeater_spacing [join $barred]]
}

set index 0
set corrections {}
foreach sram [sram_instances] {
  build_sram_branch $sram $index $sram_target
  lappend corrections 0.0
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# three more passes, each taking the last miss into the branch's target
for {set pass 0} {$pass < 3} {incr pass} {
  set index 0
  set rebuilt 0
  foreach sram [sram_instances] {
    set error [expr {[pin_clock_arrival [sta_pin [$sram findITerm A_CLK]]] - $sram_target}]
    utl::info FLW 78 [format "pass %d: %s arrives %.3f ns off its target" $pass [$sram getName] $error]
    if {abs($error) > $sram_source_tolerance / 2} {
      lset corrections $index [expr {[lindex $corrections $index] + $error}]
      build_sram_branch $sram $index [expr {$sram_target - [lindex $corrections $index]}]
      incr rebuilt
    }
    incr index
  }
  if {$rebuilt == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_worst_slack -max

foreach sram [sram_instances] {
  set pin [sta_pin [$sram findITerm A_CLK]]
  utl::info FLW 67 [format "%s clock arrival %.3f ns" [$sram getName] [pin_clock_arrival $pin]]
}
report_clock_skew
report_clock_latency -clock clk

write_db $::flow_dir/4_1_cts.odb
