source flow/open.tcl
open_stage 2_6_ties

# a buffer at every port
buffer_ports

global_placement -timing_driven -density $place_density

# port buffers beside their pins
# The placer may put the buffer of a pin net with one load at either end of the net, and a
# timing model times that wire from a ramp at the pin. With PIN_BUFFERS set, each port
# buffer is moved to the core edge beside its pin once the rest is placed. Repair then
# buffers its wire into the core and legalisation takes it into a row. Holding the buffers
# at their pins through global placement moved the whole placement and cost setup.
if {[info exists ::env(PIN_BUFFERS)] && $::env(PIN_BUFFERS)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    incr moved
  }
  utl::info FLW 16 "$moved port buffers moved beside their pins"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/spares.tcl

write_db $::flow_dir/3_1_place_gp.odb
