set ::clock_tree_built 1
source flow/open.tcl
source scripts/router_wires.tcl
file mkdir build/flow/reports

# Metal-only ECO of eco/field_good.patch on a routed database of either outline: the next state of
# u_weight.field_good is ANDed with active (slot_loaded & DIV_MODE == 2) by a spare NAND2 and
# INV, so the mark falls in any cycle without closed loop or a loaded slot number. The frozen
# logic keeps the mark at 1 through pilot pairs of other modes, which never reach the unit.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
open_stage $eco_input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the flop and its next state
set flop [$block findInst {u_weight/field_good$_DFFE_PN0P_}]
if {$flop eq "NULL"} {
  utl::error FLW 31 "no register u_weight/field_good"
}
set flop_data [$flop findITerm D]
set next_state [$flop_data getNet]

# active: the inverted NAND3B of slot_loaded, div_mode[1] and div_mode[0] at its inverted input
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_nand3b_1" || ![string match u_weight/* [$inst getName]]} {
    continue
  }
  set inputs [dict create]
  foreach pin {A_N B C} {
    dict set inputs $pin [string map {\\ {}} [[[$inst findITerm $pin] getNet] getName]]
  }
  if {[dict get $inputs A_N] ne {div_mode[0]}
      || [lsort [list [dict get $inputs B] [dict get $inputs C]]] ne [lsort {{div_mode[1]} slot_loaded}]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq "sg13g2_inv_1" && [[$iterm getMTerm] getName] eq "A"} {
      lappend candidates [[$load findITerm Y] getNet]
    }
  }
}
if {[llength $candidates] != 1} {
  utl::error FLW 32 "expected one net carrying slot_loaded & DIV_MODE == 2 in u_weight, found [llength $candidates]"
}
set active [lindex $candidates 0]
utl::info FLW 33 "next state [$next_state getName], active [$active getName]"

# nearest spare group with a free NAND2 and INV
lassign [$flop getLocation] flop_x flop_y
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_nand$} [$inst getName] -> group]} {
    continue
  }
  set inverter [$block findInst spare_${group}_inv]
  if {$inverter eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL" || [[$inverter findITerm Y] getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst $inverter]
  }
}
if {$best eq ""} {
  utl::error FLW 34 "no free spare NAND2 and INV"
}
lassign $best distance nand inverter
utl::info FLW 35 [format "%s and %s, %.1f um from the register" [$nand getName] [$inverter getName] \
  [ord::dbu_to_microns $distance]]

# rewiring
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
global_route -start_incremental
set touched [dict create $next_state 1 $active 1]
$nand setDoNotTouch 0
$inverter setDoNotTouch 0
foreach iterm [concat [$nand getITerms] [$inverter getITerms]] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$iterm isInputSignal]} {
    dict set touched $net 1
    $iterm disconnect
  }
}
set inverted [odb::dbNet_create $block eco_field_good_inverted]
set gated [odb::dbNet_create $block eco_field_good_next]
[$nand findITerm A] connect $next_state
[$nand findITerm B] connect $active
[$nand findITerm Y] connect $inverted
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $gated
$flop_data disconnect
$flop_data connect $gated
$nand setDoNotTouch 1
$inverter setDoNotTouch 1
dict set touched $inverted 1
dict set touched $gated 1

# every touched net is routed again from its new pins
dict for {net unused} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 36 "[dict size $touched] nets routed again"
global_route -end_incremental

lassign [misread_vias] vias nets
if {$vias > 0} {
  utl::error FLW 37 "the router would read $vias vias in $nets nets onto the wrong layer"
}
set report build/flow/reports/eco_field_good_drc.rpt
detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
if {[drt::detailed_route_num_drvs] > 0} {
  utl::error FLW 38 "[drt::detailed_route_num_drvs] routing violations left (see $report)"
}
# a metal-only change takes no diode
if {[check_antennas]} {
  utl::error FLW 39 "antenna violations after the ECO's routing"
}

global_connect
check_placement -verbose
write_db build/flow/$eco_output.odb
write_def build/flow/$eco_output.def
write_verilog build/flow/$eco_output.v

# timing on the routed wires
read_routed_parasitics $eco_output
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [$flop_data getName] -format full_clock_expanded
