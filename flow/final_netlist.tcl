source flow/open.tcl
read_libraries
read_db $env(FINAL_SOURCE)

set block [ord::get_db_block]

# Cells that the base flow inserted: fill, diodes, clock tree dummy loads, and every buffer
# and delay cell (port, clock tree, SRAM clock, repair, hold and ECO buffers). Registers,
# gates, clock gates, ties and spare groups keep their names, so that the final flow's own
# tree and repairs create no name that the netlist already holds.
proc remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output_pin [$inst findITerm X]
  set output [$output_pin getNet]
  if {$output eq "NULL"} {
    odb::dbInst_destroy $inst
    return
  }
  if {$input eq "NULL"} {
    utl::error FLW 101 "[$inst getName] has no input net"
  }
  # the net that holds a port keeps its name; two output ports can share one net
  if {[llength [$output getBTerms]] && ![llength [$input getBTerms]]} {
    set kept $output
    set merged $input
  } else {
    set kept $input
    set merged $output
  }
  odb::dbInst_destroy $inst
  foreach iterm [$merged getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  foreach port [$merged getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
      utl::error FLW 102 "[$inst getName] drives input port [$port getName]"
    }
    $port disconnect
    $port connect $kept
  }
  odb::dbNet_destroy $merged
}

set removed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set kind fill
  } elseif {$master eq "sg13g2_antennanp"} {
    set kind diode
  } elseif {[string match clkload* $name]} {
    set kind "clock load"
  } elseif {[string match sg13g2_buf_* $master]} {
    set kind buffer
  } elseif {[string match sg13g2_dlygate* $master]} {
    set kind delay
  } else {
    continue
  }
  if {$kind in {buffer delay}} {
    remove_buffer $inst
  } else {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 103 "$name drove [$net getName], which has other pins"
      }
      odb::dbNet_destroy $net
    }
  }
  dict incr removed $kind
}
dict for {kind count} $removed {
  utl::info FLW 104 "$count $kind cells removed"
}

# what stays
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr kept SRAM
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr kept spare
  } elseif {[$master isSequential]} {
    dict incr kept sequential
  } else {
    dict incr kept combinational
  }
}
dict for {kind count} $kept {
  utl::info FLW 105 "$count $kind cells kept"
}

# nets left without a pin
set dangling 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr dangling
  }
}
utl::info FLW 106 "$dangling nets without pins removed"

file mkdir $::flow_dir
write_verilog $::flow_dir/1_netlist.v
