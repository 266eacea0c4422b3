# writes to stdout the worst port slacks of mode func and the clock insertion delays at CORNER
# usage: CORNER=slow DATABASE=x.odb SPEF=x.spef openroad -exit scripts/integration_figures.tcl
source flow/open.tcl
set corner $env(CORNER)

# one corner a session, since with several loaded a clock's latency can mix them
define_corners $corner
foreach lib $env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
# Sign-off's extraction names the nets of its own flat copy of the routed database, so with its
# SPEF that copy is the DATABASE. The hierarchical 6_final.odb names many of them otherwise.
read_db $env(DATABASE)

proc read_extraction {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef -corner $::corner $::env(SPEF)
  sta::set_path_divider /
}
read_extraction
set ::clock_tree_built 1
read_sdc constraints/rake_func.sdc
set_propagated_clock [all_clocks]

# The reference pins of the budgets ask for arrivals, after which the timer keeps each net's
# reduced model, which the constraints' loads do not reach, so the extraction is read again.
read_extraction
report_parasitic_annotation

# port groups
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]

  # unread inputs carry no timing
  set edges [[lindex [[sta::get_port_pin_error port $port] vertices] 0] out_edge_iterator]
  set read [$edges has_next]
  $edges finish
  if {[get_property $port direction] eq "input" && !$read} {
    continue
  }

  switch -glob $name {
    desp_* { set group west }
    comb_* { set group east }
    ahb_* - hresetn { set group ahb }
    slot_strobe - fbi_* { set group south }
    scan_in* - scan_out* { set group scan }
    default { continue }
  }
  foreach {check property} {setup slack_max hold slack_min} {
    dict lappend groups "$group $check" [list [get_property $port $property] $name]
  }
}
dict for {key slacks} $groups {
  puts [format "margin %-12s %s" $key [lindex [lsort -real -index 0 $slacks] 0]]
}

# Insertion delay as the models carry it: without derates, and from a ramp at the clock pin
# with the slew of the driving cell, whose delay the top times itself. No command unsets a
# driving cell, so a null cell is set in its place.
unset_timing_derate
foreach clock {clk hclk} {
  set port [get_ports $clock]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set rise [sta::time_sta_ui [$vertex slew rise max]]
  set fall [sta::time_sta_ui [$vertex slew fall max]]
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}
sta::worst_slack_cmd max

# wire from each clock pin to its first tree buffers
foreach clock {clk hclk} {
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $clock]] vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set delay [lindex [$edge arc_delays [lindex [$edge timing_arcs] 0]] 0]
    set load [lindex [[$edge to_pin] vertices] 0]
    puts [format "wire %-5s to %-20s %.4f  slew %.4f" $clock [get_full_name [$edge to_pin]] \
      [expr {$delay * 1e9}] [expr {[$load slew rise max] * 1e9}]]
  }
  $edges finish
}

set found {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "sram" : "register"}]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      dict lappend found "[lindex $key 0] $kind $side" [expr {$time * 1e9}]
    }
  }
}
foreach clock {clk hclk} {
  foreach kind {register sram} {
    if {![dict exists $found "$clock $kind min"]} {
      continue
    }
    set early [dict get $found "$clock $kind min"]
    set late [dict get $found "$clock $kind max"]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / ([llength $early] + [llength $late])}]
    puts [format "insertion %-5s %-8s %5d pins  earliest %.4f  latest %.4f  mean %.4f" $clock $kind \
      [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
  }
}
