# Sixth ECO round of the final outline (5_9_eco): flow/eco.tcl on the fifth round's database,
# with a repeater put into each long wire on the failing setup paths ahead of the round's
# setup repair.
# After the fifth round, run 37's final stood at -0.002 ns in its own extraction, and each of
# its four worst endpoints in u_release started at u_ingress.pair_code_select[11], whose
# buffer place29210 (sg13g2_buf_16, at x = 398 um) drives u_release/_24032_ (sg13g2_nand2_2,
# at x = 1,364 um) through 0.33 pF of wire: 0.273 ns of wire delay, and a 0.52 ns slew at the
# NAND's input that made the NAND itself take 0.37 ns. Sizing cannot mend that: the driver
# is the largest buffer, and the NAND has no larger size.
# Each load pin on a setup path under the round's guard whose net delay from its driver
# exceeds eco_repeater_delay gets an sg13g2_buf_8 of its own, placed halfway between the
# driver pin and the load pin, so that each half of the wire carries about a quarter of the
# whole wire's RC delay and the load sees a sharp edge. With the repeater in that wire, this
# session's timer (placement estimates for every net) read 0.255 ns for the NAND, from 0.374
# ns on the routed parasitics. The new cells and their nets are routed by the round like any
# other change. In run 37 the round put one repeater at (884.3, 311.9) um, sized two cells and
# swapped the pins of one, and its extraction after routing read +0.16 ns.
set eco_repeater_delay 0.15

proc insert_repeaters {} {
  set loads [dict create]
  foreach path [find_timing_paths -corner slow -path_delay max -slack_max $::eco_setup_guard \
      -group_path_count 100000 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![llength [get_ports -quiet $name]]
          && [get_property $pin direction] eq "input"} {
        lassign $previous driver_name driver_arrival
        set delay [expr {$arrival - $driver_arrival}]
        if {$delay > $::eco_repeater_delay && ![llength [get_ports -quiet $driver_name]]} {
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set loads $name [list $driver_name $delay]
          }
        }
      }
      set previous [list $name $arrival]
    }
  }
  set index 0
  dict for {load_name entry} $loads {
    lassign $entry driver_name delay
    set driver_box [[sta::sta_to_db_pin [get_pins $driver_name]] getBBox]
    set load_box [[sta::sta_to_db_pin [get_pins $load_name]] getBBox]
    set x [expr {([$driver_box xCenter] + [$load_box xCenter]) / 2}]
    set y [expr {([$driver_box yCenter] + [$load_box yCenter]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $load_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_repeat_$index -net_name eco_repeat_net_$index
    utl::info FLW 119 [format "%s gets a repeater at (%.1f, %.1f) um: %.3f ns of wire from %s" \
      $load_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $delay $driver_name]
    incr index
  }
  utl::info FLW 120 "$index repeaters for wires over [format %.2f $::eco_repeater_delay] ns on setup paths under [format %.2f $::eco_setup_guard] ns"
}

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  insert_repeaters
  eco_repair_timing {*}$args
}
source flow/eco.tcl
