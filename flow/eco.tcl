set ::clock_tree_built 1
source flow/open.tcl
source scripts/router_wires.tcl
file mkdir $::flow_dir/reports

# The ECO runs in three rounds, each a stage: 5_4_eco from the routed database, 5_5_eco from
# the first round's, and 5_6_eco (flow/eco_buffer.tcl, which buffers slow outputs and then
# sources this script) from the second's. Cells sized on the routed parasitics change their
# nets' wires when those nets are routed again, and the new wires can take back part of the
# gain: run 21's first round repaired u_release/marked[10] from -0.586 ns to +0.024 ns on the
# routed parasitics, and its extraction after routing read -0.063 ns. Each later round repairs
# on the previous round's extraction, and keeps its input as it is where nothing misses.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
open_stage $eco_input
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_setup_reserve 1.0

# Guards against the difference between this stage's extraction and sign-off's: a round acts
# on setup paths under +0.10 ns and hold paths under +0.05 ns, and repairs setup to a margin
# of 0.15 ns. Run 21's second round left +0.0005 ns on its own extraction, and each round's
# routing took back about half of the estimate. With guards of 0.02 and 0.01 ns, run 24 ended
# at +0.042 ns here and +0.0155 ns in sign-off on ahb_rdata[6], whose single-strength gates
# drive 120 to 145 fF of wire, and left the SRAM write data at +0.022 ns of hold: the rounds
# stopped at their guards, below release 1.0's margins of +0.046 and +0.037 ns.
set eco_setup_guard 0.10
set eco_hold_guard 0.05
set eco_setup_margin 0.15

# timing on the routed wires
# Extraction re-encodes every net's wire as connected paths, and the router reads a via in
# the middle of such a path onto the wrong layer (run 09: 235,706 vias in 66,726 nets, over
# 600,000 violations after its first pass). Each wire is copied into the net's global wire
# before extraction and put back after it, in the one-shape-a-path form that the router
# wrote.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    [odb::dbWire_create $net 1] append [$net getWire]
  }
}
read_routed_parasitics $eco_input
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# nets whose extracted network falls apart
# Extraction orders a net's wire into connected trees. One spare tie net's route was ordered
# into two trees, so its extracted network was in two parts, the buffer's and the inverter's
# inputs apart from the tie (run 12: sign-off's parasitics check failed on it, although
# routing found no open). Such nets are routed again.
proc partly_annotated_nets {} {
  set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  set nets [dict create]
  set count ""
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
      set listing 1
    } elseif {[regexp {^Found } $line]} {
      set listing 0
    } elseif {$listing && [regexp {^ (\S+)$} $line -> driver]} {
      if {[llength [get_pins -quiet $driver]]} {
        set net [[sta::sta_to_db_pin [get_pins $driver]] getNet]
      } else {
        set net [[sta::sta_to_db_port [get_ports $driver]] getNet]
      }
      dict set nets [$net getName] $net
    }
  }
  if {$count eq "" || $count != [dict size $nets]} {
    utl::error FLW 9 "report_parasitic_annotation not read: $count partly annotated drivers, [dict size $nets] nets found"
  }
  return $nets
}
set partial [partly_annotated_nets]
utl::info FLW 12 "[dict size $partial] nets with a partly annotated network: [join [dict keys $partial]]"

# state before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# hold
# repair_timing on a routed database legalises the whole placement after every move, which
# took minutes a buffer here. Each endpoint within the hold guard at either corner gets one delay
# cell in front of it instead, sized by the miss, where its setup slack can pay for it. One
# legalisation follows for all of them.
proc hold_misses {} {
  set misses [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $::eco_hold_guard \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

proc setup_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -to [get_pins $pin] -corner slow -path_delay max] {
    set worst [get_property $path slack]
  }
  return $worst
}

# electrical misses on the routed wires
# The repair on the global routes left a few slew and capacitance misses after routing (run
# 09: three SRAM read addresses and six outputs), which repair_design on the routed
# parasitics did not take up. Each such net gets a stronger driver: a smaller buffer becomes
# the largest, and any other driver gets a buffer beside its output pin.
# Sign-off's extraction can read a net a little heavier than this session's: an SRAM output
# that this session read just under its 64 fF limit was 64.29 fF there (run 12). Signal nets
# within a margin of their limit are strengthened too. Clock nets are taken only when they
# miss, since a stronger clock driver moves the tree's arrivals.
set electrical_margin 0.1
# The report lists pins by slack, and its time grows with the square of the count (10,000
# pins took 25 s, all 173,143 about ten minutes), so it is read in part: as far as a slack
# that no pin within the margin of the largest limit can have, or the stage stops.
set electrical_rows 3000
proc electrical_nets {} {
  set nets [dict create]
  set text [sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count $::electrical_rows -digits 5
    sta::redirect_string_end]
  set rows 0
  set section ""
  set sections [dict create]
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)\s*$} $line -> section]} {
      dict set sections $section [list 0 0.0 0.0]
      continue
    }
    # pin, limit, value, slack and (MET) or (VIOLATED)
    if {![regexp {^\s*(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+\((MET|VIOLATED)\)} \
        $line -> pin limit value slack state]} {
      continue
    }
    if {$section eq ""} {
      utl::error FLW 14 "slew or capacitance row outside a section: $line"
    }
    lassign [dict get $sections $section] count largest last
    dict set sections $section [list [incr count] [expr {max($largest, $limit)}] $slack]
    incr rows
    set violated [expr {$state eq "VIOLATED"}]
    if {!$violated && $value < (1.0 - $::electrical_margin) * $limit} {
      continue
    }
    if {[llength [get_pins -quiet $pin]]} {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    } elseif {[llength [get_ports -quiet $pin]]} {
      set net [[sta::sta_to_db_port [get_ports $pin]] getNet]
    } else {
      utl::error FLW 7 "slew or capacitance check on $pin, which is neither a pin nor a port"
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {!$violated && ([$net getSigType] eq "CLOCK" || [string match sram_clk_* [$net getName]])} {
      continue
    }
    dict set nets [$net getName] $net
  }
  foreach section {slew capacitance} {
    if {![dict exists $sections $section] || [lindex [dict get $sections $section] 0] == 0} {
      utl::error FLW 5 "no $section check read from report_check_types"
    }
    lassign [dict get $sections $section] count largest last
    if {$count >= $::electrical_rows && $last <= $::electrical_margin * $largest} {
      utl::error FLW 15 [format "%d %s rows read, and the last, at a slack of %g, may still be within the margin" \
        $count $section $last]
    }
  }
  utl::info FLW 6 [format "%d slew and capacitance checks read, %d nets over or within %.0f%% of a limit" \
    $rows [dict size $nets] [expr {100 * $::electrical_margin}]]
  return $nets
}

proc strengthen_driver {net index} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 8 "[$net getName] is driven by a port and is left to the port's driver"
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size] && $size < 16} {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_16
    utl::info FLW 88 "[$inst getName] sized from $master to sg13g2_buf_16 for [$net getName]"
    return
  }
  set box [$driver getBBox]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name eco_drive_$index -net_name eco_drive_net_$index
  utl::info FLW 89 "[$net getName] gets a buffer beside [$inst getName]/[[$driver getMTerm] getName]"
}

set electrical [electrical_nets]

# setup misses on the routed wires
# Cells on the failing paths are sized up or have their inputs swapped, with no new buffers,
# so the routed parasitics of every net stay valid for the timer (run 09's database: -0.109
# to +0.007 ns by 3 resized cells and 2 swaps).
set setup_misses [llength [find_timing_paths -corner slow -path_delay max -slack_max $eco_setup_guard \
  -group_path_count 100000 -endpoint_path_count 1]]

set misses [hold_misses]
if {[dict size $misses] == 0 && [dict size $electrical] == 0 && $setup_misses == 0 && [dict size $partial] == 0} {
  utl::info FLW 84 "no hold or setup path within its guard and no electrical or annotation misses on the routed wires: the routed database is kept as it is"
  write_db $::flow_dir/$eco_output.odb
  exit
}

remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
global_route -start_incremental

set index 0
dict for {name net} $electrical {
  strengthen_driver $net $index
  incr index
}
utl::info FLW 86 "[dict size $electrical] nets with slew or capacitance misses strengthened"

if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap" -verbose
}

# hold again after the sizing, which speeds paths up
set misses [hold_misses]

set count 0
set skipped 0
dict for {name slack} $misses {
  set cell sg13g2_dlygate4sd1_1
  if {$slack < -0.1} {
    set cell sg13g2_dlygate4sd2_1
  }
  if {$slack < -0.25} {
    set cell sg13g2_dlygate4sd3_1
  }
  if {[llength [get_ports -quiet $name]]} {
    utl::warn FLW 83 [format "port %s has a hold slack of %.3f ns and is left to the flow before routing" $name $slack]
    incr skipped
    continue
  }
  set setup [setup_slack $name]
  if {$setup ne "" && $setup < $eco_setup_reserve} {
    utl::warn FLW 81 [format "%s has a hold slack of %.3f ns but only %.3f ns of setup slack" $name $slack $setup]
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  incr count
}
utl::info FLW 82 "$count delay cells for hold, $skipped endpoints left"

# Cells that the ECO left alone stay where they are, so only new and resized cells move in
# legalisation. A resized cell locked in place overlapped its neighbours (run 12's first ECO).
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $partial {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 80 "[dict size $touched] nets routed again"
global_route -end_incremental

# A routing run that stops or leaves violations keeps the routed database unchanged, and
# the hold misses are left to sign-off.
proc keep_routed_database {reason} {
  utl::warn FLW 87 "ECO routing failed ($reason): the routed database is kept, with [dict size $::misses] hold misses"
  file copy -force $::flow_dir/$::eco_input.odb $::flow_dir/$::eco_output.odb
  exit
}

# The router keeps its stored wires through its first three passes and reroutes them only
# where later passes find violations, so it may need more passes than a first route.
# Where a few violations are left, the wires of the nets they name are taken out and the
# router runs again (run 09's database: one Metal1 spacing miss beside a resized buffer was
# left after ten passes).
proc route_touched_nets {} {
  set report $::flow_dir/reports/eco_drc.rpt
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    file delete $report
    if {[catch {
      detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
    } message]} {
      keep_routed_database [lindex [split $message \n] 0]
    }
    if {[drt::detailed_route_num_drvs] == 0 && [file size $report] == 0} {
      return
    }
    set names [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
    close $file
    set destroyed 0
    foreach name [dict keys $names] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::warn FLW 79 "[drt::detailed_route_num_drvs] violations left, $destroyed nets named in them routed again"
    if {$destroyed == 0} {
      break
    }
  }
  keep_routed_database "[drt::detailed_route_num_drvs] violations left"
}

lassign [misread_vias] vias nets
if {$vias > 0} {
  keep_routed_database "the router would read $vias vias in $nets nets onto the wrong layer"
}
route_touched_nets
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 3
  route_touched_nets
  incr round
}

# fill goes back only after the antenna repair, which needs room for its diodes
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::flow_dir/$eco_output.odb

read_routed_parasitics $eco_output
set partial [partly_annotated_nets]
utl::info FLW 12 "[dict size $partial] nets with a partly annotated network after the ECO"
if {[dict size $partial] > 0} {
  utl::warn FLW 13 "[dict size $partial] nets still with a partly annotated network after the ECO: [join [dict keys $partial]]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
