source flow/open.tcl

set database build/flow/6_final.odb
if {[info exists env(TARGETS_DB)] && $env(TARGETS_DB) ne ""} {
  set database $env(TARGETS_DB)
}
read_libraries
read_db $database
if {[info exists env(TARGETS_CASE)] && $env(TARGETS_CASE) ne ""} {
  source $env(TARGETS_CASE)
}

set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "PASS: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# an item that stops with an error has not been measured, and fails
proc unmeasured {item message} {
  judge 0 "$item cannot be measured: [lindex [split $message \n] 0]"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {[catch {read_routed_parasitics check_targets} message]} {
    unmeasured "parasitics" $message
    exit 1
  }
  puts "parasitics: extracted from routed wires"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# The final outline is the base less its strip, so the aspect and the strip are judged
# on the base alone.
set outline base
if {[info exists env(TARGETS_OUTLINE)] && $env(TARGETS_OUTLINE) ne ""} {
  set outline $env(TARGETS_OUTLINE)
}
if {$outline ni {base final}} {
  judge 0 "outline '$outline' is neither base nor final"
  exit 1
}

# base die aspect
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$outline eq "base"} {
  judge [expr {abs($aspect / $base_aspect - 1.0) <= 0.005}] \
    [format "base die %.2f x %.2f um, aspect %.4f:1 (%.1f:1 within 0.5%%)" [um [$die dx]] [um [$die dy]] $aspect $base_aspect]
} else {
  puts [format "INFO: final die %.2f x %.2f um; aspect and strip are judged on the base" [um [$die dx]] [um [$die dy]]]
}

# strip
set strip ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] >= [$core yMax] && [$box yMin] > [$core yMin]} {
    set strip $box
  }
}
if {$outline eq "final"} {
  judge [expr {$strip eq ""}] "no placement blockage along the north edge of the final core"
  set strip_line [$core yMax]
} elseif {$strip eq ""} {
  judge 0 "a hard placement blockage runs along the north edge of the core"
  exit 1
} else {
  set strip_line [$strip yMin]
  judge [expr {[$strip xMin] <= [$core xMin] && [$strip xMax] >= [$core xMax]}] \
    [format "strip spans %.2f to %.2f um, core %.2f to %.2f um" \
      [um [$strip xMin]] [um [$strip xMax]] [um [$core xMin]] [um [$core xMax]]]
  set strip_height [um [expr {[$core yMax] - $strip_line}]]
  set strip_target [expr {$strip_fraction * [um [$die dy]]}]
  judge [expr {abs($strip_height - $strip_target) <= $row_height}] \
    [format "strip %.2f um high, %.2f%% of the die (%.2f um within one row)" \
      $strip_height [expr {100.0 * $strip_height / [um [$die dy]]}] $strip_target]
}

# final core
# The frozen cell area comes from the environment as the Makefile exports it, or else
# from the Makefile itself. A non-numeric value (netlist) cannot be checked.
set cell_area ""
if {[info exists env(CELL_AREA)] && [string is double -strict $env(CELL_AREA)]} {
  set cell_area $env(CELL_AREA)
} else {
  set makefile [open Makefile]
  regexp -line {^CELL_AREA\s*\?=\s*(\S+)} [read $makefile] -> cell_area
  close $makefile
}
set srams [sram_instances]
set sram_area 0.0
foreach sram $srams {
  set master [$sram getMaster]
  set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set final_core_area [expr {[um [$core dx]] * [um [expr {$strip_line - [$core yMin]}]]}]
if {[string is double -strict $cell_area]} {
  set planned [expr {($cell_area + $sram_area) / $final_core_area}]
  judge [expr {abs($planned - $target_utilisation) <= 0.005}] \
    [format "final core %.0f um2 holds %.0f um2 of cells and %d SRAMs (%.0f um2) at %.2f%% (%.0f%% within 0.5 points)" \
      $final_core_area $cell_area [llength $srams] $sram_area [expr {100 * $planned}] [expr {100 * $target_utilisation}]]
} else {
  unmeasured "final core utilisation" "CELL_AREA is '$cell_area', not an area in um2"
}

# placed utilisation, without fill
set placed_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO: placed cells and SRAMs %.0f um2, %.2f%% of the final core (%d fill cells left out)" \
  $placed_area [expr {100 * $placed_area / $final_core_area}] $fill_count]

# clock arrival
# The late rising arrival of a clock pin at the slow corner, in ns. The tag of each path
# names its scene and clock, for example "12 slow ^max clk ^ (clock prop) ...".
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> scene name kind]} {
      continue
    }
    if {$scene ne "slow" || $name ne $clock} {
      continue
    }
    if {$kind ne "prop"} {
      $paths finish
      error "$clock is ideal at [get_full_name $pin]"
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $clock arrival at the slow corner at [get_full_name $pin]"
  }
  return $found
}

# register clock pins by instance, SRAMs left out
proc register_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      dict set found [$inst getName] $pin
    }
  }
  return $found
}

# a full timing update first, so that every clock pin holds its paths
set register_mean ""
if {[catch {
  report_worst_slack -max
  set clk_registers [register_clock_pins clk]
  set total 0.0
  dict for {name pin} $clk_registers {
    set total [expr {$total + [clock_arrival $pin clk]}]
  }
  set register_mean [expr {$total / [dict size $clk_registers]}]
  puts [format "INFO: %d clk registers, mean clock arrival %.3f ns at the slow corner" \
    [dict size $clk_registers] $register_mean]
} message]} {
  unmeasured "clk register arrival" $message
}

# sram clock lead
if {$register_mean ne ""} {
  if {![llength $srams]} {
    unmeasured "SRAM clock lead" "no SRAM in the design"
  }
  foreach sram $srams {
    foreach name {A_CLK B_CLK} {
      set label [string map {\\ {}} [$sram getName]]/$name
      if {[catch {
        set pin [get_pins [$sram getName]/$name]
        set arrival [clock_arrival $pin clk]
        set lead [expr {$register_mean - $arrival}]
        judge [expr {$lead >= 0.3 && $lead <= 0.7}] \
          [format "%s arrives at %.3f ns, lead %.3f ns over the register mean (0.3 to 0.7 ns)" $label $arrival $lead]
      } message]} {
        unmeasured "$label clock lead" $message
      }
    }
  }
}

# port registers, per interface
proc port_registers {ports clock} {
  set inputs [get_ports -quiet -filter "direction==input" $ports]
  set outputs [get_ports -quiet -filter "direction==output" $ports]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only]
  }
  set registers [register_clock_pins $clock]
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $registers $name]} {
      dict set found $name [dict get $registers $name]
    }
  }
  return $found
}

set interfaces {
  west {desp_*} clk
  east {comb_*} clk
  south {ahb_*} hclk
  south {slot_* fbi_*} clk
}
foreach {side ports clock} $interfaces {
  set label "$side [join $ports { }] on $clock"
  if {[catch {
    set registers [port_registers $ports $clock]
    if {![dict size $registers]} {
      error "no $clock register starts or ends a port path"
    }
    set arrivals {}
    dict for {name pin} $registers {
      lappend arrivals [clock_arrival $pin $clock]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "INFO: %s, %d registers, clock arrival %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
      $label [llength $arrivals] $earliest $mean $latest [expr {$latest - $earliest}]]
  } message]} {
    unmeasured "$label port registers" $message
  }
}

if {$failures} {
  puts "targets check: $failures failed"
  exit 1
}
puts "targets check: all passed"
