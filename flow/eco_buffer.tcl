# Third ECO round (5_6_eco): flow/eco.tcl on the second round's database, with a buffer put
# beside each slow output on the failing setup paths ahead of the round's setup repair.
# Sizing cannot mend a path whose delay sits in long wires from single-strength logic cells.
# Run 23's u_release/marked[11] path ran from u_release/_33400_ (sg13g2_nand3b_1, 106 fF,
# 1.44 ns slew at the slow corner) to u_release/_33401_ (sg13g2_o21ai_1, 91 fF, 1.38 ns),
# 482 and 220 um apart, and both sizing rounds took only the buffer ahead of them up, a gain
# that their routing took back: -0.676 ns routed, -0.073 ns after round 1 and -0.058 ns after
# round 2, each round's estimate +0.06 ns.
# flow/eco.tcl calls repair_timing once, for setup, after the electrical repair and only when
# a setup path is under its guard. This stage wraps that call: each output pin on such a path
# whose slew exceeds eco_slow_slew gets an sg13g2_buf_8 beside it (a smaller buffer is sized
# to sg13g2_buf_16 instead), and the sizing repair follows. The new buffers and their nets
# are routed by the round like any other change.
set eco_slow_slew 0.6

proc buffer_slow_outputs {} {
  set nets [dict create]
  foreach path [find_timing_paths -corner slow -path_delay max -slack_max $::eco_setup_guard \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[llength [get_ports -quiet $name]] || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[get_property $pin slew_max] <= $::eco_slow_slew} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set nets [$net getName] [list $net $name [get_property $pin slew_max]]
    }
  }
  set index 0
  dict for {net_name entry} $nets {
    lassign $entry net pin_name slew
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size] && $size < 16} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_16
      utl::info FLW 27 [format "%s (%s, %.3f ns slew) sized to sg13g2_buf_16" $pin_name $master $slew]
    } else {
      set box [$driver getBBox]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name eco_slow_$index -net_name eco_slow_net_$index
      utl::info FLW 28 [format "%s (%s, %.3f ns slew) gets a buffer beside it" $pin_name $master $slew]
    }
    incr index
  }
  utl::info FLW 26 "$index slow outputs on setup paths under [format %.2f $::eco_setup_guard] ns buffered or sized"
}

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  buffer_slow_outputs
  eco_repair_timing {*}$args
}
source flow/eco.tcl
