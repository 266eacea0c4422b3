# Fifth ECO round of the final outline (5_8_eco): flow/eco.tcl on the fourth round's
# database, with the buffers that only add delay on the failing setup paths taken out ahead
# of the round's setup repair.
# Run 36's final kept -0.036 ns after three rounds, and a fourth sizing round reached
# -0.032 ns on its own extraction. Its worst path, u_ingress.pair_code_select[11] to
# u_release/drop_event, ran from u_release/_24032_ (sg13g2_nand2_2) through rebuffer33563
# and rebuffer31877, two sg13g2_buf_1 in series, each driving one load through a net of
# about 4 fF, 0.30 ns between them. Such a buffer isolates no load of weight: the sizing
# moves cannot take it out, and the global route stage's repair had left it there.
# Each sg13g2_buf_* cell on a setup path under the round's guard whose output net has one
# load, no port and at most eco_chain_cap of capacitance at the slow corner is removed, and
# its load joins its input net; a buffer on a port net or a clock net stays. With those four
# buffers taken out of the fourth round's database, this session's timer read +0.034 ns
# before any sizing, and the round's extraction after routing -0.002 ns (run 37): the joined
# output net of u_release/_24032_ was routed with 49 fF where 36 fF had been read. The joined
# nets lose their wires and are routed by the round like any other change.
set eco_chain_cap 0.012

proc net_capacitance {net_name} {
  set text [sta::redirect_string_begin
    report_net -corner slow -digits 5 $net_name
    sta::redirect_string_end]
  # the report gives the smallest and largest capacitance as a range: 0.00382-0.00389
  if {![regexp {Total capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?\s} \
      $text -> low high]} {
    utl::error FLW 116 "no total capacitance read for $net_name"
  }
  if {$high eq ""} {
    return $low
  }
  return [expr {max($low, $high)}]
}

proc remove_chain_buffers {} {
  set found [dict create]
  foreach path [find_timing_paths -corner slow -path_delay max -slack_max $::eco_setup_guard \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[llength [get_ports -quiet $name]] || [get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$iterm getNet]
      set input [[$inst findITerm A] getNet]
      if {$output eq "NULL" || $input eq "NULL"} {
        continue
      }
      if {[$output isSpecial] || [$input isSpecial] || [$output getSigType] eq "CLOCK"
          || [$input getSigType] eq "CLOCK"} {
        continue
      }
      if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]] > 0
          || [llength [$input getBTerms]] > 0} {
        continue
      }
      set cap [net_capacitance [$output getName]]
      if {$cap > $::eco_chain_cap} {
        continue
      }
      dict set found [$inst getName] [list $inst $cap]
    }
  }
  set joined [dict create]
  dict for {name entry} $found {
    lassign $entry inst cap
    set input [[$inst findITerm A] getNet]
    set output_pin [$inst findITerm X]
    set output [$output_pin getNet]
    foreach iterm [$output getITerms] {
      if {$iterm ne $output_pin} {
        utl::info FLW 117 [format "%s (%s, %.4f pF on its output) removed: %s/%s joins %s" \
          $name [[$inst getMaster] getName] $cap [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$input getName]]
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set joined [$input getName] $input
  }
  # a net that a chain of such buffers joins twice is looked up again by name
  dict for {name net} $joined {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 118 "[dict size $found] buffers removed from setup paths under [format %.2f $::eco_setup_guard] ns, [dict size $joined] joined nets routed again"
  report_worst_slack -max
  report_tns
}

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  remove_chain_buffers
  eco_repair_timing {*}$args
}
source flow/eco.tcl
