set ::clock_tree_built 1
source flow/open.tcl
file mkdir $::flow_dir/reports
open_stage 4_2_cts_repair
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode_cell sg13g2_antennanp

# diodes at the SRAM pins
# The SRAM abstract has no antenna values, so a long net into or out of it can break the
# rule in the layout while the router's check passes. Each routed SRAM input gets a diode
# beside its pin, and so does each gate input that an SRAM output drives.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_count 0
foreach sram [sram_instances] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $sram} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set box [$target getBBox]
      set diode [odb::dbInst_create $block $diode_master sram_diode_$diode_count]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diode_count
    }
  }
}
utl::info FLW 70 "$diode_count diodes at SRAM pins"
global_connect
detailed_placement
check_placement -verbose

# Metal2 carries the pin access and most short nets, so it is held back most.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
global_route -congestion_iterations 50 -congestion_report_file $::flow_dir/reports/congestion.rpt -verbose

# signal layer capacitance, fitted to sign-off's extraction
# The platform's values are a fit over small designs, and its Metal5 reads 0.086 fF/um, where
# sign-off's slow extraction of run 24's routed nets gives 0.225 fF/um. Long nets go on Metal5,
# so the estimate read the nets of ahb_rdata[6]'s path at 40 to 45% of their routed
# capacitance (_2380_/Y 44 fF against 120 fF) and the path at +1.55 ns here against +0.10 ns
# routed, and the repair below left it alone. These values (pF/um, at the slow corner) are
# scripts/layer_capacitance.py's fit to 9,017 nets of 100 um or more (median error 9%).
set layer_capacitance {Metal2 1.615e-4 Metal3 1.864e-4 Metal4 1.890e-4 Metal5 2.246e-4}
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $file]
close $file
foreach {layer capacitance} $layer_capacitance {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance" $platform_rc -> resistance]} {
    utl::error FLW 29 "no resistance of $layer in setRC.tcl"
  }
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# repair on the global routes, then legalise and reroute what moved
# Slew, capacitance and fanout are repaired here again: the scan chains add a load to
# many flops after placement, and the long SRAM nets grow with the routes.
estimate_parasitics -global_routing
# Sign-off found 25 slew and 13 capacitance misses at the SRAM pins and on long nets after
# this repair without margins (run 07), and still 3 and 6 with margins of 20% (run 09, up
# to 37% over the estimate on a register output). The timing repair loads nets again, so
# the electrical repair runs once more after it.
set electrical_margin 40
repair_design -verbose -slew_margin $electrical_margin -cap_margin $electrical_margin
# Rebuffer chains are removed only after the tree's repair: taking nets out of the
# database here crashed the next estimate on the global routes.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
repair_design -verbose -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas on the global routes
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
check_antennas
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# SRAM clock leads on the global routes, over the mean arrival at the clk registers, so that
# a run can be judged here before detailed routing (make check-targets judges the routed ones)
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
foreach sram [sram_instances] {
  set arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
  utl::info FLW 4 [format "%s clock lead %.3f ns on the global routes (%d clk registers)" \
    [$sram getName] [expr {$total / $count - $arrival}] $count]
}

write_db $::flow_dir/5_1_grt.odb
